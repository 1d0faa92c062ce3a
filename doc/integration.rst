Integration notes
=================

``llc_bank`` is handed to the LLC slice as a hardened block, placed eight
times in each slice. It is a 279.738 um square with 14 SRAM macros inside,
signals on M1 to M7 and its power mesh on M8 and M9. The ports and registers
are defined in the LLC bank interface, and the design in the LLC bank
specification. Every figure in these notes names the run that measured it.

The views and figures below are those of runs ``c7`` to ``c9`` (releases
1.1 and 1.2), whose RTL predates five repairs: the ``clk`` ports' readies and valids now fall as soon
as ``rst_n`` asserts, the request queue holds four write-lines, a fault-map
command accepted as a BIST starts waits for the end of the run, each end of
the APB handshake takes one more cycle of its own clock (an access now takes
about 11 ``pclk`` cycles in the testbench, against 9), and ``scan_en`` is
registered on ``tck`` before the capture clock controllers synchronize it.
The repaired RTL has no signed-off layout yet, so it has no views of its own
(run records "First layout of the repaired RTL, run r1", "Layout of the
repaired RTL, run r2" and "Port ECO on the repaired RTL's layout, run r3").
The sign-off of run ``r3`` fails only on the ``clk`` port registers at FF:
112 of them lie up to 53.5 ps after the mean clock arrival, against the
46.85 ps that the port budgets assume (37.8 ps at SS and 46.56 ps at TT).
Its setup and hold pass in every mode and corner, and ``scan_en`` enters
through an input buffer. Since commit fefd5ab the five reset gates take a
reset synchronizer of their own, which changes nothing at the ports.

Run ``c7`` is the default flow's result, and the views and the timing
figures below are its own. Run ``c4`` is the release 1.0 run, a clean
``make signoff`` of commit dd8aaff (RTL c388499), and it gives the figures
that ``c7`` did not measure again.

Since commit f021be1 ``make final`` adds an ECO stage after detailed
routing. Run ``c7`` (run record "ECO stage without the test clock's delay
chain, run c7") built the stage of commit 9f77ab9 on ``c4``'s routed
database with the same RTL, outline, pins and core clock tree, and ``make
views`` wrote the hand-off views from its final database. The ECO moves
timing and cell counts but no port, pin or macro, so the views' shapes and
pin order are those of ``c4``. The stage also takes ten delay buffers off
``tck``'s root, which makes the test clock reach the chain registers about
230 ps earlier at SS in scan shift. In the functional mode that the timing
model holds, the latest ``tck`` register at SS moves from 465.2 ps in run
``c4`` to 252.2 ps in run ``c7``, and the mean ``tck`` arrival from the pin
from 291.6 ps to 197.1 ps. The sign-off figures of ``c7`` below are from
its whole ``make signoff`` at commit 01c1191, which ended ``SIGNOFF PASS``.

Run ``c8`` (run record "Every stage from a fresh clone at the current
commit, run c8") then built every stage again in a fresh clone of commit
cf45717, on an empty build folder, and its whole ``make signoff`` ended
``SIGNOFF PASS`` with the 18 recorded figures equal to ``c7``'s. ``make
views`` wrote its views in 5.5 minutes and passed its own view checks, and
its timing model comparison and mean clock arrival tables equal the two
tables of ``c7`` below, figure for figure.
Run ``c9`` (run record "A setup margin in the threshold voltage session,
run c9") is the same clone with the threshold voltage session of commit
317b076, which swapped 146 data path cells one flavour faster where ``c8``
swapped 7. It changes no port, pin, macro or clock cell. ``make views``
wrote its views in 8 minutes and passed its own view checks, and its two
tables again equal those below, figure for figure.

Views
-----

``make views`` builds the hand-off views from the final database of the run
that ``make signoff`` built, with the same ``FLOW_VARIANT``, into
``build/flow/views/VARIANT``. It does not rebuild that database. Each view is
checked as it is written, and the target fails on a missing, empty or
inconsistent view. Use ``-j 3`` at most, because each Liberty corner and each
mode's constraints take a timing session of their own.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
     - size in run ``c7``
   * - GDS
     - ``llc_bank.gds``
     - the final layout: standard cells, fill cells, routing and the power
       grid. The kit ships the SRAMs as abstracts with no layout, so the 14
       SRAM instances are placed but reference empty cells (8 of
       ``fakeram7_2048x39``, 4 of ``fakeram7_128x64`` and one each of
       ``fakeram7_64x256`` and ``fakeram7_64x21``). They stay black boxes in
       the slice's GDS as well.
     - 122.9 MB
   * - LEF
     - ``llc_bank.lef``
     - abstract with the 1,317 signal pins on their edges, VDD and VSS as
       pins on their 22 M9 straps each, and obstructions on M1 to M9 over
       the block from 2.059 um above its south edge to its north edge
     - 212 kB
   * - Liberty
     - ``llc_bank_SS.lib``, ``llc_bank_TT.lib``, ``llc_bank_FF.lib``
     - timing model of the functional mode at each corner (see Timing
       model)
     - 1.06 MB each
   * - netlist
     - ``llc_bank.v``
     - the final Verilog netlist, with the 16 scan chains stitched
       (12,884 scan flops, each with a scan input of its own). In run
       ``c4`` and in run ``c7`` it is the netlist that sign-off judged,
       byte for byte.
     - 10.0 MB
   * - SPEF
     - ``llc_bank_SS.spef``, ``llc_bank_TT.spef``, ``llc_bank_FF.spef``
     - parasitics of the final layout, extracted by OpenRCX in the flow
       with the platform's rules. The ASAP7 rules have one process corner,
       so the three files hold the same extraction. In runs ``c4`` and
       ``c7`` it equals sign-off's own extraction apart from its date
       line.
     - 140.9 MB each
   * - SDC
     - ``llc_bank_func.sdc``, ``llc_bank_scan_shift.sdc``,
       ``llc_bank_scan_capture.sdc``, ``llc_bank_mbist.sdc``
     - the constraints of each mode as sign-off read them,
       written out by OpenSTA on the final layout (see Constraints)
     - 0.57 MB each, scan shift 2.29 MB
   * - pin order
     - ``llc_bank.pins``
     - the file that the floorplan placed the pins from (see Pins)
     - 68 kB

``model_comparison.rst`` and ``model_comparison.txt`` beside the views hold
the comparison of the timing model with the block, given below for run
``c7``.

Constraints
~~~~~~~~~~~

The SDC views are the mode files under ``flow/sdc``, read on the final
layout with the three corners loaded and written back with every query
resolved, so they need neither the project's scripts nor the sign-off
constraint library. Each port budget refers to the register clock pin that lies nearest
the mean clock arrival at all three corners. Sign-off picks that register at
each corner alone, so its port slacks can differ from a session on these
files by a picosecond or so. In run ``c7`` a session on
``llc_bank_func.sdc`` gives a worst functional setup slack of 0.03 ps at SS,
the worst setup slack that sign-off recorded over every mode, and a worst
functional hold slack of 15.7 ps at SS, 12.0 ps at TT and 6.0 ps at FF. The
sources give the reason for every exception. Use the SDC views to time the
block flat inside the slice with the netlist and SPEF views.

Timing model
------------

Each Liberty file is written by ``write_timing_model`` in a session of its
own, with only that corner's libraries loaded, from the functional
constraints without any driving cell. With a driving cell on ``clk`` the
tool counts that cell's delay into every arc of the block, and with one on
a data input into that input's arcs. The model holds, for the functional
mode:

- setup and hold of every clocked input against ``clk``, ``pclk`` or
  ``tck``,
- one clock-to-output arc for each clocked output and clock edge, as a table
  over the output load,
- the earliest and latest clock insertion delay of each clock pin to the
  registers, as ``min_clock_tree_path`` and ``max_clock_tree_path``,
- the pins' capacitances, wire included.

The scan ports have no arcs in it, because ``test_mode`` and ``scan_en`` are
0 in the functional mode. The models are estimates where SRAM arcs enter
them, since the SRAM views are typical only. Each file's ``comment`` says
so.

The table compares the model, read in a wrapper whose ports go straight to
it, with the block's own timing at the same corner: the final database, its
SPEF and the functional constraints that sign-off read, with every figure counted
from the block's pins. Setup and hold are taken as ``write_timing_model``
takes them, the data delay from the pin to the register less the register's
clock latency, plus the register's setup time (hold the other way round). A
negative setup means that data may arrive after the clock edge at the pin.
The scripts are ``scripts/views/compare_model.*``, and ``make views``
repeats the comparison.

.. list-table:: Timing model against the block, in ps (run c7)
   :header-rows: 1

   * - interface
     - port
     - figure
     - SS block
     - SS model
     - TT block
     - TT model
     - FF block
     - FF model
   * - mesh request
     - ``req_valid`` (clk)
     - setup
     - -137.3
     - -159.8
     - -109.9
     - -125.2
     - -91.8
     - -103.7
   * - mesh request
     - ``req_valid`` (clk)
     - hold
     - 284.3
     - 255.0
     - 213.6
     - 190.9
     - 174.6
     - 156.1
   * - mesh request
     - ``req_addr[21]`` (clk)
     - setup
     - -125.6
     - -147.5
     - -114.5
     - -130.8
     - -105.0
     - -118.2
   * - mesh request
     - ``req_addr[21]`` (clk)
     - hold
     - 234.8
     - 207.6
     - 186.0
     - 166.7
     - 161.6
     - 146.6
   * - mesh request
     - ``req_data[255]`` (clk)
     - setup
     - -125.7
     - -147.5
     - -113.8
     - -130.2
     - -103.3
     - -116.7
   * - mesh request
     - ``req_data[255]`` (clk)
     - hold
     - 243.8
     - 215.7
     - 189.8
     - 169.9
     - 161.0
     - 145.8
   * - mesh request
     - ``req_ready`` (clk)
     - clock to output, latest
     - 590.8
     - 554.2
     - 431.2
     - 405.5
     - 343.5
     - 324.0
   * - mesh request
     - ``req_ready`` (clk)
     - clock to output, earliest
     - 501.2
     - 549.8
     - 370.1
     - 404.4
     - 294.4
     - 321.0
   * - mesh response
     - ``rsp_ready`` (clk)
     - setup
     - -98.7
     - -124.2
     - -73.7
     - -93.2
     - -61.1
     - -77.6
   * - mesh response
     - ``rsp_ready`` (clk)
     - hold
     - 271.2
     - 241.3
     - 203.5
     - 181.8
     - 165.1
     - 149.8
   * - mesh response
     - ``rsp_valid`` (clk)
     - clock to output, latest
     - 596.8
     - 560.0
     - 431.4
     - 405.7
     - 339.4
     - 320.1
   * - mesh response
     - ``rsp_valid`` (clk)
     - clock to output, earliest
     - 455.9
     - 547.6
     - 337.3
     - 397.7
     - 269.1
     - 313.7
   * - mesh response
     - ``rsp_data[0]`` (clk)
     - clock to output, latest
     - 637.0
     - 597.8
     - 475.9
     - 447.6
     - 386.4
     - 364.3
   * - mesh response
     - ``rsp_data[0]`` (clk)
     - clock to output, earliest
     - 447.9
     - 591.2
     - 332.0
     - 442.0
     - 266.1
     - 359.0
   * - fill
     - ``fill_valid`` (clk)
     - setup
     - 79.4
     - 55.9
     - 22.0
     - 10.1
     - -6.5
     - -12.9
   * - fill
     - ``fill_valid`` (clk)
     - hold
     - 230.7
     - 191.6
     - 178.2
     - 145.4
     - 155.0
     - 126.6
   * - fill
     - ``fill_data[0]`` (clk)
     - setup
     - -63.8
     - -90.2
     - -69.6
     - -87.6
     - -70.9
     - -84.1
   * - fill
     - ``fill_data[0]`` (clk)
     - hold
     - 174.8
     - 143.8
     - 148.1
     - 124.5
     - 134.4
     - 114.7
   * - fill
     - ``fill_ready`` (clk)
     - clock to output, latest
     - 615.7
     - 572.7
     - 454.5
     - 422.8
     - 364.8
     - 338.8
   * - fill
     - ``fill_ready`` (clk)
     - clock to output, earliest
     - 507.9
     - 555.4
     - 383.2
     - 416.4
     - 311.5
     - 336.5
   * - writeback
     - ``wb_ready`` (clk)
     - setup
     - 41.0
     - 5.6
     - 4.5
     - -18.6
     - -12.2
     - -29.1
   * - writeback
     - ``wb_ready`` (clk)
     - hold
     - 214.6
     - 185.2
     - 177.0
     - 153.5
     - 155.5
     - 135.9
   * - writeback
     - ``wb_valid`` (clk)
     - clock to output, latest
     - 634.1
     - 588.7
     - 463.3
     - 428.6
     - 369.1
     - 339.6
   * - writeback
     - ``wb_valid`` (clk)
     - clock to output, earliest
     - 521.6
     - 566.3
     - 390.8
     - 420.2
     - 316.6
     - 337.2
   * - writeback
     - ``wb_data[255]`` (clk)
     - clock to output, latest
     - 856.7
     - 806.1
     - 660.4
     - 622.5
     - 550.5
     - 519.9
   * - writeback
     - ``wb_data[255]`` (clk)
     - clock to output, earliest
     - 450.0
     - 797.3
     - 330.7
     - 604.2
     - 262.4
     - 499.2
   * - APB
     - ``apb_psel`` (pclk)
     - setup
     - 345.6
     - 306.6
     - 225.6
     - 194.2
     - 162.5
     - 135.3
   * - APB
     - ``apb_psel`` (pclk)
     - hold
     - 38.4
     - 19.5
     - 34.1
     - 25.9
     - 35.9
     - 33.1
   * - APB
     - ``apb_pwdata[0]`` (pclk)
     - setup
     - 124.2
     - 89.0
     - 62.4
     - 34.0
     - 29.6
     - 5.5
   * - APB
     - ``apb_pwdata[0]`` (pclk)
     - hold
     - 5.3
     - -20.2
     - 23.3
     - 10.5
     - 32.7
     - 26.2
   * - APB
     - ``apb_prdata[0]`` (pclk)
     - clock to output, latest
     - 472.2
     - 448.8
     - 326.8
     - 315.5
     - 245.9
     - 240.9
   * - APB
     - ``apb_prdata[0]`` (pclk)
     - clock to output, earliest
     - 392.7
     - 433.4
     - 276.4
     - 309.4
     - 210.8
     - 238.8
   * - TAP
     - ``tdi`` (tck)
     - setup
     - 354.3
     - 311.7
     - 211.6
     - 179.6
     - 135.1
     - 109.2
   * - TAP
     - ``tdi`` (tck)
     - hold
     - -110.5
     - -126.9
     - -49.8
     - -58.7
     - -13.8
     - -18.8
   * - TAP
     - ``tdo`` (tck)
     - clock to output, latest
     - 407.4
     - 382.6
     - 300.4
     - 282.7
     - 242.2
     - 227.3
   * - TAP
     - ``tdo`` (tck)
     - clock to output, earliest
     - 342.9
     - 368.5
     - 256.9
     - 276.5
     - 209.3
     - 224.8
   * - clock pin
     - ``clk``
     - insertion delay, earliest register
     - 275.4
     - 283.1
     - 205.6
     - 212.3
     - 165.1
     - 171.4
   * - clock pin
     - ``clk``
     - insertion delay, latest register
     - 419.9
     - 392.2
     - 321.6
     - 301.7
     - 267.9
     - 252.6
   * - clock pin
     - ``pclk``
     - insertion delay, earliest register
     - 206.9
     - 217.0
     - 148.1
     - 160.1
     - 115.8
     - 128.6
   * - clock pin
     - ``pclk``
     - insertion delay, latest register
     - 317.6
     - 302.4
     - 227.0
     - 221.3
     - 177.5
     - 176.6
   * - clock pin
     - ``tck``
     - insertion delay, earliest register
     - 150.8
     - 162.8
     - 120.2
     - 132.9
     - 102.7
     - 115.8
   * - clock pin
     - ``tck``
     - insertion delay, latest register
     - 252.2
     - 245.0
     - 205.2
     - 202.6
     - 177.4
     - 177.3

Once the port drivers and the derates are taken away from the block as
well, as ``write_timing_model`` takes them away, every setup, hold and
insertion figure of the model equals the block's within 0.01 ps in run
``c7``. What separates the two columns is the following, and it makes the
model optimistic.

.. list-table::
   :header-rows: 1

   * - cause
     - effect in run ``c7``
   * - The model holds no derate. ``write_timing_model`` sets the SDC's
       derates aside, so the model leaves out the 5% OCV on cells and nets
       and the 10% on the SRAM views.
     - up to 40.4 ps at SS, 31.2 ps at TT and 26.1 ps at FF
       (``wb_data[255]``, latest clock to output)
   * - The model counts every arc from an ideal edge at its pin, while the
       block was timed with a BUFx4 driver on each input. The driver's delay
       takes in part of the wire from the pin to the first cell, so the
       split between outside and inside moves with the driver.
     - up to 12.0 ps at SS, 13.9 ps at TT and 14.1 ps at FF
       (``fill_valid`` setup)
   * - The model has one clock-to-output arc for each clock edge, the
       latest, and no earliest one.
     - a slice timing hold against the model sees each output 25.6 to
       347.3 ps later than the block's earliest at SS, 19.6 to 273.5 ps at
       TT and 15.6 to 236.8 ps at FF (``tdo`` to ``wb_data[255]``)
   * - A clock-to-output arc adds the output load's effect on the last
       driver's delay only. The load's extra delay on the wire from that
       driver to the pin is missing.
     - up to 8.8 ps early at SS, 9.4 ps at TT and 11.0 ps at FF
       (``tdo``)

Together these make the model's setup up to 42.6 ps smaller than the
block's (SS, ``tdi``), its hold up to 39.1 ps smaller (SS, ``fill_valid``)
and its latest clock-to-output up to 50.6 ps earlier (SS,
``wb_data[255]``). The model's earliest clock insertion delay at SS lies
7.7 to 12.0 ps later than the block's, and its latest 7.2 to 27.7 ps
earlier, so the model also narrows the spread of each clock. Use the model to
plan and build the slice, and sign off the slice flat with the netlist, SPEF
and SDC views. Where you time the slice with the model, derate the block's
instance as the block was derated and keep the earliest clock-to-output of
the table for hold.

Clocks
------

``clk`` must be a 0.937 ns clock and enters at the centre of the north edge
on M5. ``pclk`` (10 ns) and ``tck`` (20 ns) enter on the west edge. They are
asynchronous to ``clk`` and to each other, and you need not balance them
against ``clk``.

The port budgets count from the mean clock arrival at the block's
registers. Balance the slice's flops that talk to a port, the mesh stop's
and the memory controller's, to the edge at the block's pin plus the mean
from the pin in the table below. That mean is timed from an ideal edge at
the pin, with the block's derates. The mean from the source counts in the
BUFx4 driver on the clock port of the block's SDC, and it is the figure that
sign-off reports. The earliest and latest register of each clock are in the
clock pin rows of the timing model table, where the model's figures are
those of its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

.. list-table:: Mean clock arrival at the registers, in ps (run c7)
   :header-rows: 1

   * - clock
     - SS from the source
     - TT from the source
     - FF from the source
     - SS from the pin
     - TT from the pin
     - FF from the pin
   * - ``clk``
     - 362.1
     - 271.5
     - 221.2
     - 344.6
     - 260.2
     - 213.2
   * - ``pclk``
     - 277.0
     - 199.8
     - 158.3
     - 246.6
     - 182.8
     - 147.4
   * - ``tck``
     - 217.7
     - 169.8
     - 143.6
     - 197.1
     - 158.2
     - 136.0

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - order
   * - north
     - mesh request and response, ``clk``
     - ``req_data`` and ``rsp_data`` bits 64p+63:64p, alternating, spread
       over the width of data macro pair *p* on M5, pair 0 at the west. The
       other request and response pins lie on M7 over the tag macros, and
       ``clk`` is at the centre on M5.
   * - east
     - fill and writeback channels
     - ``fill_data`` (M4) and ``wb_data`` (M6) spread over the height of the
       north band, and the other fill and writeback pins on M4 just below
       it
   * - west
     - APB, TAP, scan, test, resets, ``pclk``, ``tck``, ``bank_id``
     - from north to south: ``bank_id``, ``rst_n``, ``pclk``, ``presetn``,
       the APB pins, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, on M4

``flow/floorplan.py`` computes the pin places from the macro placement and
writes them to the pin order file, and the floorplan hook places every pin
from that file. The same file is the pin order view, the hand-off file for
the slice floorplan. It has one line a pin, edge by edge, with the pins in
order along the edge (west to east on the north edge, north to south on the
east and west edges):

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - edge
     - ``north``, ``east`` or ``west``
   * - order
     - position along the edge, from 1
   * - pin
     - port bit
   * - layer
     - M4 to M7
   * - x, y
     - pin centre in um, as given to the pin placer
   * - width, height
     - pin shape in um

The placer moves each pin onto its nearest track, at most 0.032 um along the
edge in run ``c7``, so the LEF gives the exact shapes. ``make views`` checks
that every pin of the final layout is in the file once, on its edge and
layer, in the file's order. Place the mesh stop north of the bank and the
memory controller's channels to the east, since the budgets below assume
short wires on those sides.

Port budgets
------------

The block was timed with these delays outside it, counted from the mean
clock arrival at its registers (see Clocks). Your side of each path must fit
within them.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside delay, in and out
   * - mesh request and response
     - ``clk``
     - 0.610 ns
   * - fill and writeback
     - ``clk``
     - 0.375 ns
   * - APB
     - ``pclk``
     - 4.5 ns
   * - TAP, scan and test pins
     - ``tck``
     - 9 ns

Each input was driven by BUFx4_ASAP7_75t_R and each output loaded with
10 fF. In ``scan_shift`` every port is held to 9 ns against ``tck``. The
resets and ``bank_id`` are bounded to one core period (0.937 ns) with no hold
check. Run ``c7`` passes setup and hold in every mode and corner (worst
setup +0.03 ps, worst hold +3.0 ps). Its sign-off ``clocks`` check, which
holds the ``clk`` port registers within 46.85 ps of the mean clock arrival,
passed 38 of 38 items, with the ``clk`` port registers at most 29.0 ps
(FF) from the mean clock arrival in every mode. The release run ``c4`` misses setup at SS by up to 22.3 ps on the
``wb_data`` outputs and 17.7 ps inside the block, and hold by up to 14.4 ps
(FF) inside the block and, in ``scan_shift``, by 38.3 ps (SS) from the
inputs (worst ``rsp_ready``) and 11.7 ps (FF) on the ``apb_prdata``
outputs. Its ``clk`` port registers lie at most 28.8 ps (FF) from the mean
clock arrival in every mode, within the 46.85 ps that the specification
allows. Run ``c6`` misses setup at SS by 3.1 ps in func on ``req_valid``
and 11.6 ps in ``scan_capture``, passes hold in func, ``scan_capture`` and
``mbist``, and misses hold in ``scan_shift`` by up to 20.6 ps (FF) from the
inputs (worst ``scan_in[0]``). No output of ``c6`` misses hold in any
mode.

Power
-----

The supplies enter on M9 alone. VDD and VSS each have 22 straps 1.6 um wide
at a 12.5 um pitch across the core, VSS 3.2 um west of VDD, and the LEF gives
them as the pins. The block's static IR-drop share is 2.4% of the supply on
each rail at the power of the sustained read-hit workload with the scrubber
running, which is the specification's 3% at 1.25 times that power. The drop
in the slice grid and the package adds to it.

The drop was judged with the supplies fed from bumps on a 50 um grid centred
on the block, VDD and VSS alternating, 5 by 5 bumps with VDD at the corners.
Bump (i, j) lies at (39.869 + 50 i, 39.869 + 50 j) um and is VDD when i + j
is even, which makes 13 VDD and 12 VSS bumps. Each bump feeds the M9 straps
of its net under a pad 16 um across, at three points along each strap, 78
points on VDD and 36 on VSS (``scripts/bump_sources.py`` writes them into the
sign-off configuration). The share holds only if the slice feeds the block's
M9 straps in the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``c4``
     - run ``c7``
   * - workload power at TT
     - 48.8 mW, of which 22.3 mW in the SRAMs
     - 48.9 mW, of which 22.3 mW in the SRAMs
   * - VDD drop
     - 1.41% (9.9 mV), worst at (140.9, 277.3) um
     - 1.43% (10.0 mV), worst at (140.9, 277.3) um
   * - VSS drop
     - 2.14% (15.0 mV), worst at (140.9, 277.0) um
     - 2.16% (15.1 mV), worst at (140.9, 277.0) um

The worst points lie at the north edge, beyond the last row of bumps. The SRAM power comes from their Liberty views
alone, so the power and the drop are estimates.

Resets and test mode
--------------------

All three resets are asynchronous and active low. Each must be held for at
least its minimum length from the LLC bank interface (Resets). At power-up,
assert ``rst_n`` and ``presetn`` together for at least 40 ns, because only
then are the flags cleared that finish a cut writeback or response and that
record an unanswered synchronization request. After that, each reset may be
used alone. ``trst_n`` resets the TAP directly, as IEEE 1149.1 requires.

``bank_id`` must be static while ``rst_n`` is high. Hold ``test_mode`` low
in functional use, because it selects the test clocks and bypasses the reset
synchronizers. ``scan_en`` is read only while ``test_mode`` is 1, and is
held low in functional use too. The timing model and ``llc_bank_func.sdc``
hold both at 0.

Scan and memory BIST run through the pins on the west edge. The chain
lengths, the shift and capture protocol and the BIST run time are in the
test note. In outline:

- Raise ``test_mode`` only while the clocks are low or stopped, and wait
  eight ``tck`` cycles before the first shift.
- Change ``scan_en`` only while ``tck`` is high. A change in the low half
  adds or loses one shift pulse.
- Hold ``scan_en`` low for at least 12 ``tck`` cycles (240 ns) for each
  capture, and keep ``pclk`` and ``clk`` running at their functional
  periods, so that each domain gives its two capture pulses.
- Memory BIST starts from the TAP (IR 0x8, ``MBIST_START``) and reports
  through IR 0x9 and 0xA. It is ignored while ``rst_n`` is low.

Memory controller
-----------------

The memory controller must meet these rules. The bank relies on them for
correct data.

1. Answer each fill request with two beats carrying its ``fill_req_id`` in
   ``fill_id``, beat 0 first, and never put another fill's beat between
   them.
2. Answer a synchronization request (``fill_req_id`` 4) with a single beat
   (``fill_id`` 4, ``fill_last`` 1) only after every fill requested before
   it has been returned or cancelled. The bank sends one after a core reset,
   unless one is still unanswered, and it drops every fill beat until the
   answer arrives.
3. Complete a fill request to a line only after you have written every
   writeback to that line that you accepted before the fill request. A
   writeback counts as written once its second beat has been accepted.
4. Accept the second beat of a writeback at any time after the first. When
   a core reset cuts a writeback, its second beat is the first writeback
   transfer after the reset, with ``wb_err`` high.
5. Raise ``fill_err`` on every fill beat that you cannot deliver good.

A writeback beat with ``wb_err`` carries no good data, and the controller
should keep it from being read back as good, for example by poisoning the
line in memory. The bank holds at most four line fills and one
synchronization request outstanding. It offers the synchronization request
one cycle after the core reset is released, or later, once the second beat
of a cut writeback has been accepted.

Mesh stop
---------

The mesh stop must meet these rules:

1. Route to the bank only requests whose ``req_addr[20:13]`` equals its
   ``bank_id``.
2. Send the two beats of a write-line with no other request between them.
3. When ``rst_n`` asserts, drop every request that the bank has not
   answered, and expect no response to it. A read response cut after its
   first beat is the exception, and is finished with ``rsp_err`` on its
   second beat.
4. Never offer the second beat of a write-line whose first beat the bank
   took before the reset. The request channel has no beat marker, so the
   bank would take that beat as a new request.
