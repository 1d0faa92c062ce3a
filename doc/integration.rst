Integration notes
=================

``llc_bank`` is handed to the LLC slice as a hardened block, placed eight
times in each slice. It is a 279.738 um square with 14 SRAM macros inside,
signals on M1 to M7 and its power mesh on M8 and M9. The ports and registers
are defined in the LLC bank interface, and the design in the LLC bank
specification. Every figure in these notes names the run that measured it.
Run ``c4`` is the release 1.0 run, a clean ``make signoff`` of commit
dd8aaff (RTL c388499), and every figure is from it.

Since commit f021be1 ``make final`` adds an ECO stage after detailed
routing, and runs ``c6`` and ``c7`` (runs/flow_c6.rst, runs/flow_c7.rst)
built it on ``c4``'s routed database with the same RTL, outline, pins and
core clock tree. The ECO moves timing and cell counts but no port, pin or
macro, so the views' shapes and pin order stay as described here. Since
commit 9f77ab9 it also takes ten delay buffers off ``tck``'s root, which
makes the test clock reach the chain registers about 230 ps earlier at SS
and moves the model's ``tck`` arcs with it. The timing figures of these
notes are still ``c4``'s, including the timing model comparison, which
``make views`` wrote again for ``c7`` but which is not read in here; where
``c6`` and ``c7`` differ it is said below.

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
     - size in run ``c4``
   * - GDS
     - ``llc_bank.gds``
     - the final layout: standard cells, fill cells, routing and the power
       grid. The kit ships the SRAMs as abstracts with no layout, so the 14
       SRAM instances are placed but reference empty cells (8 of
       ``fakeram7_2048x39``, 4 of ``fakeram7_128x64`` and one each of
       ``fakeram7_64x256`` and ``fakeram7_64x21``). They stay black boxes in
       the slice's GDS as well.
     - 121.9 MB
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
       ``c4`` it is the netlist that sign-off judged, byte for byte.
     - 9.9 MB
   * - SPEF
     - ``llc_bank_SS.spef``, ``llc_bank_TT.spef``, ``llc_bank_FF.spef``
     - parasitics of the final layout, extracted by OpenRCX in the flow
       with the platform's rules. The ASAP7 rules have one process corner,
       so the three files hold the same extraction. In run ``c4`` it equals
       sign-off's own extraction apart from its date line.
     - 139.5 MB each
   * - SDC
     - ``llc_bank_func.sdc``, ``llc_bank_scan_shift.sdc``,
       ``llc_bank_scan_capture.sdc``, ``llc_bank_mbist.sdc``
     - the constraints of each mode as sign-off read them,
       written out by OpenSTA on the final layout (see Constraints)
     - 0.56 MB each, scan shift 2.35 MB
   * - pin order
     - ``llc_bank.pins``
     - the file that the floorplan placed the pins from (see Pins)
     - 68 kB

``model_comparison.rst`` and ``model_comparison.txt`` beside the views hold
the comparison of the timing model with the block, given below for run
``c4``.

Constraints
~~~~~~~~~~~

The SDC views are the mode files under ``flow/sdc``, read on the final
layout with the three corners loaded and written back with every query
resolved, so they need neither the project's scripts nor the sign-off
constraint library. Each port budget refers to the register clock pin that lies nearest
the mean clock arrival at all three corners. Sign-off picks that register at
each corner alone, so its port slacks can differ from a session on these
files by a picosecond or so. In run ``c4`` the worst functional hold slack
at SS is 4.8 ps, both at sign-off and with ``llc_bank_func.sdc``. The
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

.. list-table:: Timing model against the block, in ps (run c4)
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
     - -140.0
     - -160.9
     - -120.4
     - -134.3
     - -106.7
     - -117.8
   * - mesh request
     - ``req_valid`` (clk)
     - hold
     - 307.1
     - 278.8
     - 230.5
     - 208.6
     - 188.1
     - 170.2
   * - mesh request
     - ``req_addr[21]`` (clk)
     - setup
     - -154.3
     - -174.3
     - -134.8
     - -149.8
     - -120.2
     - -132.5
   * - mesh request
     - ``req_addr[21]`` (clk)
     - hold
     - 258.1
     - 232.7
     - 202.4
     - 184.4
     - 173.9
     - 159.4
   * - mesh request
     - ``req_data[255]`` (clk)
     - setup
     - -168.6
     - -188.4
     - -143.4
     - -158.3
     - -125.6
     - -137.8
   * - mesh request
     - ``req_data[255]`` (clk)
     - hold
     - 274.6
     - 248.9
     - 211.9
     - 193.8
     - 179.7
     - 165.2
   * - mesh request
     - ``req_ready`` (clk)
     - clock to output, latest
     - 589.3
     - 552.9
     - 429.5
     - 403.9
     - 341.8
     - 322.4
   * - mesh request
     - ``req_ready`` (clk)
     - clock to output, earliest
     - 499.6
     - 548.0
     - 368.7
     - 403.1
     - 293.0
     - 319.6
   * - mesh response
     - ``rsp_ready`` (clk)
     - setup
     - -98.8
     - -121.3
     - -81.5
     - -100.2
     - -67.0
     - -83.5
   * - mesh response
     - ``rsp_ready`` (clk)
     - hold
     - 305.3
     - 276.7
     - 232.2
     - 211.2
     - 189.4
     - 173.0
   * - mesh response
     - ``rsp_valid`` (clk)
     - clock to output, latest
     - 614.8
     - 577.2
     - 444.7
     - 418.4
     - 348.8
     - 329.1
   * - mesh response
     - ``rsp_valid`` (clk)
     - clock to output, earliest
     - 473.6
     - 558.6
     - 347.7
     - 405.5
     - 275.6
     - 319.1
   * - mesh response
     - ``rsp_data[0]`` (clk)
     - clock to output, latest
     - 656.6
     - 616.6
     - 487.7
     - 458.9
     - 394.0
     - 371.5
   * - mesh response
     - ``rsp_data[0]`` (clk)
     - clock to output, earliest
     - 448.5
     - 609.6
     - 332.6
     - 452.9
     - 266.7
     - 365.9
   * - fill
     - ``fill_valid`` (clk)
     - setup
     - 77.6
     - 54.3
     - 20.2
     - 8.2
     - -8.2
     - -14.6
   * - fill
     - ``fill_valid`` (clk)
     - hold
     - 229.7
     - 190.7
     - 177.5
     - 144.8
     - 155.7
     - 126.0
   * - fill
     - ``fill_data[0]`` (clk)
     - setup
     - -62.0
     - -88.5
     - -68.5
     - -86.6
     - -70.3
     - -83.5
   * - fill
     - ``fill_data[0]`` (clk)
     - hold
     - 174.3
     - 142.9
     - 148.0
     - 124.2
     - 134.6
     - 114.8
   * - fill
     - ``fill_ready`` (clk)
     - clock to output, latest
     - 618.0
     - 574.9
     - 456.4
     - 424.6
     - 366.5
     - 340.4
   * - fill
     - ``fill_ready`` (clk)
     - clock to output, earliest
     - 509.7
     - 557.5
     - 384.8
     - 418.1
     - 312.8
     - 338.1
   * - writeback
     - ``wb_ready`` (clk)
     - setup
     - 36.3
     - 0.9
     - 1.5
     - -21.8
     - -15.6
     - -32.7
   * - writeback
     - ``wb_ready`` (clk)
     - hold
     - 219.0
     - 189.5
     - 181.6
     - 157.9
     - 160.2
     - 140.3
   * - writeback
     - ``wb_valid`` (clk)
     - clock to output, latest
     - 636.1
     - 590.6
     - 466.3
     - 431.4
     - 372.6
     - 342.9
   * - writeback
     - ``wb_valid`` (clk)
     - clock to output, earliest
     - 524.7
     - 568.1
     - 394.2
     - 423.0
     - 320.0
     - 340.5
   * - writeback
     - ``wb_data[255]`` (clk)
     - clock to output, latest
     - 890.0
     - 837.8
     - 681.5
     - 642.6
     - 564.4
     - 533.2
   * - writeback
     - ``wb_data[255]`` (clk)
     - clock to output, earliest
     - 448.7
     - 828.9
     - 330.1
     - 623.8
     - 262.4
     - 512.0
   * - APB
     - ``apb_psel`` (pclk)
     - setup
     - 348.1
     - 308.9
     - 227.3
     - 195.7
     - 163.8
     - 136.5
   * - APB
     - ``apb_psel`` (pclk)
     - hold
     - 39.4
     - 20.4
     - 34.7
     - 26.5
     - 36.3
     - 33.5
   * - APB
     - ``apb_pwdata[0]`` (pclk)
     - setup
     - 128.4
     - 92.9
     - 65.4
     - 36.7
     - 31.8
     - 7.6
   * - APB
     - ``apb_pwdata[0]`` (pclk)
     - hold
     - 1.0
     - -24.7
     - 20.6
     - 7.6
     - 30.7
     - 24.1
   * - APB
     - ``apb_prdata[0]`` (pclk)
     - clock to output, latest
     - 415.9
     - 395.1
     - 290.4
     - 280.8
     - 220.3
     - 216.6
   * - APB
     - ``apb_prdata[0]`` (pclk)
     - clock to output, earliest
     - 352.6
     - 387.8
     - 249.1
     - 278.7
     - 191.0
     - 216.6
   * - TAP
     - ``tdi`` (tck)
     - setup
     - 237.2
     - 203.3
     - 139.4
     - 113.5
     - 85.1
     - 63.6
   * - TAP
     - ``tdi`` (tck)
     - hold
     - 48.3
     - 13.7
     - 73.1
     - 50.9
     - 90.6
     - 75.1
   * - TAP
     - ``tdo`` (tck)
     - clock to output, latest
     - 403.2
     - 378.5
     - 296.0
     - 278.5
     - 237.7
     - 222.9
   * - TAP
     - ``tdo`` (tck)
     - clock to output, earliest
     - 340.1
     - 364.4
     - 253.9
     - 272.3
     - 206.1
     - 220.5
   * - clock pin
     - ``clk``
     - insertion delay, earliest register
     - 275.6
     - 283.4
     - 205.9
     - 212.6
     - 165.3
     - 171.7
   * - clock pin
     - ``clk``
     - insertion delay, latest register
     - 425.2
     - 397.2
     - 322.2
     - 302.3
     - 268.4
     - 253.1
   * - clock pin
     - ``pclk``
     - insertion delay, earliest register
     - 208.0
     - 218.2
     - 148.8
     - 160.9
     - 116.4
     - 129.1
   * - clock pin
     - ``pclk``
     - insertion delay, latest register
     - 319.1
     - 303.8
     - 228.0
     - 222.3
     - 178.2
     - 177.3
   * - clock pin
     - ``tck``
     - insertion delay, earliest register
     - 148.1
     - 159.9
     - 117.3
     - 129.9
     - 99.6
     - 112.5
   * - clock pin
     - ``tck``
     - insertion delay, latest register
     - 465.2
     - 447.4
     - 351.6
     - 341.8
     - 288.4
     - 282.9

Once the port drivers and the derates are taken away from the block as
well, as ``write_timing_model`` takes them away, every setup, hold and
insertion figure of the model equals the block's to 0.1 ps. What separates
the two columns is the following, and it makes the model optimistic.

.. list-table::
   :header-rows: 1

   * - cause
     - effect in run ``c4``
   * - The model holds no derate. ``write_timing_model`` sets the SDC's
       derates aside, so the model leaves out the 5% OCV on cells and nets
       and the 10% on the SRAM views.
     - up to 43.7 ps at SS (``tdi`` hold), 32.2 ps at TT and 26.8 ps at FF
       (``wb_data[255]``, latest clock to output)
   * - The model counts every arc from an ideal edge at its pin, while the
       block was timed with a BUFx4 driver on each input. The driver's delay
       takes in part of the wire from the pin to the first cell, so the
       split between outside and inside moves with the driver.
     - up to 12.0 ps at SS, 13.9 ps at TT and 14.1 ps at FF
       (``fill_valid`` setup)
   * - The model has one clock-to-output arc for each clock edge, the
       latest, and no earliest one.
     - a slice timing hold against the model sees each output 24.3 to
       380.2 ps later than the block's earliest at SS, 18.4 to 293.7 ps at
       TT and 14.4 to 249.6 ps at FF
   * - A clock-to-output arc adds the output load's effect on the last
       driver's delay only. The load's extra delay on the wire from that
       driver to the pin is missing.
     - up to 8.8 ps early at SS, 9.4 ps at TT and 11.0 ps at FF (``tdo``,
       then ``wb_valid``)

Together these make the model's setup up to 39.3 ps (SS) smaller than the
block's and its clock-to-output up to 52.2 ps (SS) earlier. Use the model to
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

.. list-table:: Mean clock arrival at the registers, in ps (run c4)
   :header-rows: 1

   * - clock
     - SS from the source
     - TT from the source
     - FF from the source
     - SS from the pin
     - TT from the pin
     - FF from the pin
   * - ``clk``
     - 362.6
     - 272.0
     - 221.8
     - 345.1
     - 260.8
     - 213.8
   * - ``pclk``
     - 278.1
     - 200.5
     - 158.8
     - 247.7
     - 183.5
     - 147.9
   * - ``tck``
     - 312.3
     - 239.6
     - 199.6
     - 291.6
     - 227.9
     - 192.0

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
edge in run ``c4``, so the LEF gives the exact shapes. ``make views`` checks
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
check. Run ``c4`` misses setup at SS by up to 22.3 ps on the ``wb_data``
outputs and 17.7 ps inside the block, and hold by up to 14.4 ps (FF) inside
the block and, in ``scan_shift``, by 38.3 ps (SS) from the inputs (worst
``rsp_ready``) and 11.7 ps (FF) on the ``apb_prdata`` outputs. Its ``clk``
port registers lie at most 28.8 ps (FF) from the mean clock arrival in every
mode, within the 46.85 ps that the specification allows. Run ``c6`` misses
setup at SS by 3.1 ps in func on ``req_valid`` and 11.6 ps in
``scan_capture``, passes hold in func, ``scan_capture`` and ``mbist``, and
misses hold in ``scan_shift`` by up to 20.6 ps (FF) from the inputs (worst
``scan_in[0]``); no output misses hold in any mode. Run ``c7`` passes
setup and hold in every mode and corner (worst setup +0.03 ps, worst hold
+3.0 ps).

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
   * - workload power at TT
     - 48.8 mW, of which 22.3 mW in the SRAMs
   * - VDD drop
     - 1.41% (9.9 mV), worst at (140.9, 277.3) um
   * - VSS drop
     - 2.14% (15.0 mV), worst at (140.9, 277.0) um

Both worst points lie at the north edge, beyond the last row of bumps. The
SRAM power comes from their Liberty views alone, so the power and the drop
are estimates.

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
