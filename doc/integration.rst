Integration notes
=================

``llc_bank`` is handed to the LLC slice as a hardened block, placed eight
times in each slice. It is a 279.738 um square with 14 SRAM macros inside,
signals on M1 to M7 and its power mesh on M8 and M9. The ports and registers
are defined in the LLC bank interface, and the design in the LLC bank
specification. Every figure in these notes names the run that measured it.
Run ``c1`` is the clean ``make signoff`` of RTL 340557e, and its figures
will be renewed from the run that the block is released with.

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
     - size in run ``c1``
   * - GDS
     - ``llc_bank.gds``
     - the final layout: standard cells, fill cells, routing and the power
       grid. The kit ships the SRAMs as abstracts with no layout, so the 14
       SRAM instances are placed but reference empty cells (8 of
       ``fakeram7_2048x39``, 4 of ``fakeram7_128x64`` and one each of
       ``fakeram7_64x256`` and ``fakeram7_64x21``). They stay black boxes in
       the slice's GDS as well.
     - 123.0 MB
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
     - the signed-off Verilog netlist, with the 16 scan chains stitched
       (12,818 scan flops, each with a scan input of its own). In run
       ``c1`` it is the netlist that sign-off judged, byte for byte.
     - 10.2 MB
   * - SPEF
     - ``llc_bank_SS.spef``, ``llc_bank_TT.spef``, ``llc_bank_FF.spef``
     - parasitics of the final layout, extracted by OpenRCX in the flow
       with the platform's rules. The ASAP7 rules have one process corner,
       so the three files hold the same extraction. In run ``c1`` it equals
       sign-off's own extraction apart from its date line.
     - 140.9 MB each
   * - SDC
     - ``llc_bank_func.sdc``, ``llc_bank_scan_shift.sdc``,
       ``llc_bank_scan_capture.sdc``, ``llc_bank_mbist.sdc``
     - the constraints of each mode as the block was signed off with them,
       written out by OpenSTA on the final layout (see Constraints)
     - 0.59 MB each, scan shift 2.29 MB
   * - pin order
     - ``llc_bank.pins``
     - the file that the floorplan placed the pins from (see Pins)
     - 68 kB

``model_comparison.rst`` and ``model_comparison.txt`` beside the views hold
the comparison of the timing model with the block, given below for run
``c1``.

Constraints
~~~~~~~~~~~

The SDC views are the mode files under ``flow/sdc``, read on the final
layout with the three corners loaded and written back with every query
resolved, so they need neither the project's scripts nor the sign-off
helpers. Each port budget refers to the register clock pin that lies nearest
the mean clock arrival at all three corners. Sign-off picks that register at
each corner alone, so its port slacks can differ from a session on these
files by a picosecond or so. In run ``c1`` the worst functional hold slack
at SS is -72.9 ps at sign-off and -74.1 ps with ``llc_bank_func.sdc``. The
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
SPEF and the functional constraints as signed off, with every figure counted
from the block's pins. Setup and hold are taken as ``write_timing_model``
takes them, the data delay from the pin to the register less the register's
clock latency, plus the register's setup time (hold the other way round). A
negative setup means that data may arrive after the clock edge at the pin.
The scripts are ``scripts/views/compare_model.*``, and ``make views``
repeats the comparison.

.. list-table:: Timing model against the block, in ps (run c1)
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
     - -330.0
     - -364.4
     - -274.0
     - -299.7
     - -236.9
     - -257.7
   * - mesh request
     - ``req_valid`` (clk)
     - hold
     - 516.9
     - 483.2
     - 400.7
     - 375.1
     - 336.9
     - 316.0
   * - mesh request
     - ``req_addr[21]`` (clk)
     - setup
     - -350.5
     - -396.2
     - -288.2
     - -326.9
     - -249.1
     - -283.6
   * - mesh request
     - ``req_addr[21]`` (clk)
     - hold
     - 479.7
     - 461.8
     - 376.9
     - 367.9
     - 319.9
     - 315.0
   * - mesh request
     - ``req_data[255]`` (clk)
     - setup
     - -269.4
     - -321.4
     - -244.1
     - -287.1
     - -226.1
     - -264.0
   * - mesh request
     - ``req_data[255]`` (clk)
     - hold
     - 441.0
     - 418.1
     - 359.5
     - 346.6
     - 313.0
     - 305.6
   * - mesh request
     - ``req_ready`` (clk)
     - clock to output, latest
     - 788.6
     - 760.3
     - 595.3
     - 578.8
     - 487.3
     - 477.2
   * - mesh request
     - ``req_ready`` (clk)
     - clock to output, earliest
     - 679.8
     - 755.6
     - 516.0
     - 577.6
     - 420.5
     - 474.1
   * - mesh response
     - ``rsp_ready`` (clk)
     - setup
     - -263.4
     - -311.8
     - -203.7
     - -241.7
     - -165.4
     - -200.6
   * - mesh response
     - ``rsp_ready`` (clk)
     - hold
     - 471.0
     - 450.2
     - 364.7
     - 353.4
     - 306.1
     - 300.3
   * - mesh response
     - ``rsp_valid`` (clk)
     - clock to output, latest
     - 764.2
     - 737.2
     - 571.0
     - 555.8
     - 460.8
     - 452.1
   * - mesh response
     - ``rsp_valid`` (clk)
     - clock to output, earliest
     - 653.7
     - 730.3
     - 492.0
     - 553.7
     - 398.9
     - 451.8
   * - mesh response
     - ``rsp_data[0]`` (clk)
     - clock to output, latest
     - 797.7
     - 766.9
     - 600.9
     - 582.0
     - 490.5
     - 477.8
   * - mesh response
     - ``rsp_data[0]`` (clk)
     - clock to output, earliest
     - 677.5
     - 753.3
     - 515.7
     - 576.7
     - 423.5
     - 476.2
   * - fill
     - ``fill_valid`` (clk)
     - setup
     - -247.8
     - -285.0
     - -208.6
     - -234.3
     - -180.7
     - -200.8
   * - fill
     - ``fill_valid`` (clk)
     - hold
     - 474.3
     - 440.7
     - 367.4
     - 340.4
     - 313.0
     - 290.6
   * - fill
     - ``fill_data[0]`` (clk)
     - setup
     - -373.2
     - -404.1
     - -291.3
     - -315.4
     - -244.1
     - -264.7
   * - fill
     - ``fill_data[0]`` (clk)
     - hold
     - 487.4
     - 468.6
     - 376.3
     - 363.5
     - 314.0
     - 304.2
   * - fill
     - ``fill_ready`` (clk)
     - clock to output, latest
     - 830.2
     - 792.9
     - 619.1
     - 593.6
     - 501.9
     - 482.0
   * - fill
     - ``fill_ready`` (clk)
     - clock to output, earliest
     - 697.9
     - 769.7
     - 529.6
     - 584.8
     - 433.7
     - 479.1
   * - writeback
     - ``wb_ready`` (clk)
     - setup
     - -118.5
     - -173.4
     - -98.6
     - -142.8
     - -81.2
     - -119.6
   * - writeback
     - ``wb_ready`` (clk)
     - hold
     - 452.1
     - 427.5
     - 362.5
     - 340.5
     - 312.1
     - 295.5
   * - writeback
     - ``wb_valid`` (clk)
     - clock to output, latest
     - 811.9
     - 778.0
     - 603.8
     - 582.6
     - 487.6
     - 472.5
   * - writeback
     - ``wb_valid`` (clk)
     - clock to output, earliest
     - 686.3
     - 759.5
     - 519.1
     - 576.5
     - 423.1
     - 471.3
   * - writeback
     - ``wb_data[255]`` (clk)
     - clock to output, latest
     - 783.0
     - 752.1
     - 591.7
     - 573.0
     - 483.8
     - 471.7
   * - writeback
     - ``wb_data[255]`` (clk)
     - clock to output, earliest
     - 665.7
     - 743.7
     - 506.3
     - 570.2
     - 416.1
     - 471.0
   * - APB
     - ``apb_psel`` (pclk)
     - setup
     - 163.1
     - 122.7
     - 95.0
     - 61.9
     - 58.9
     - 30.1
   * - APB
     - ``apb_psel`` (pclk)
     - hold
     - 221.4
     - 202.3
     - 163.3
     - 154.9
     - 136.2
     - 133.0
   * - APB
     - ``apb_pwdata[0]`` (pclk)
     - setup
     - -212.9
     - -227.5
     - -154.7
     - -166.3
     - -122.4
     - -132.3
   * - APB
     - ``apb_pwdata[0]`` (pclk)
     - hold
     - 288.6
     - 272.0
     - 208.9
     - 199.3
     - 165.0
     - 158.7
   * - APB
     - ``apb_prdata[0]`` (pclk)
     - clock to output, latest
     - 521.6
     - 496.4
     - 370.8
     - 358.5
     - 286.9
     - 281.1
   * - APB
     - ``apb_prdata[0]`` (pclk)
     - clock to output, earliest
     - 446.5
     - 489.4
     - 320.4
     - 356.5
     - 249.8
     - 281.0
   * - TAP
     - ``tdi`` (tck)
     - setup
     - 33.0
     - 52.1
     - 12.1
     - 31.4
     - -1.5
     - 18.1
   * - TAP
     - ``tdi`` (tck)
     - hold
     - 108.2
     - 73.6
     - 77.8
     - 49.8
     - 63.7
     - 39.1
   * - TAP
     - ``tdo`` (tck)
     - clock to output, latest
     - 409.3
     - 376.0
     - 297.1
     - 271.8
     - 236.6
     - 214.9
   * - TAP
     - ``tdo`` (tck)
     - clock to output, earliest
     - 349.0
     - 362.0
     - 257.2
     - 265.9
     - 206.9
     - 212.7
   * - clock pin
     - ``clk``
     - insertion delay, earliest register
     - 388.9
     - 418.6
     - 292.8
     - 320.1
     - 238.0
     - 263.8
   * - clock pin
     - ``clk``
     - insertion delay, latest register
     - 632.4
     - 612.3
     - 488.0
     - 477.4
     - 409.9
     - 404.3
   * - clock pin
     - ``pclk``
     - insertion delay, earliest register
     - 264.6
     - 278.3
     - 189.0
     - 204.1
     - 147.6
     - 162.9
   * - clock pin
     - ``pclk``
     - insertion delay, latest register
     - 349.2
     - 332.9
     - 255.0
     - 248.6
     - 206.0
     - 203.4
   * - clock pin
     - ``tck``
     - insertion delay, earliest register
     - 142.4
     - 144.6
     - 108.0
     - 114.8
     - 88.8
     - 97.6
   * - clock pin
     - ``tck``
     - insertion delay, latest register
     - 174.0
     - 171.3
     - 126.8
     - 131.7
     - 100.6
     - 109.3

Once the port drivers and the derates are taken away from the block as
well, as ``write_timing_model`` takes them away, every setup, hold and
insertion figure of the model equals the block's to 0.1 ps. What separates
the two columns is the following, and it makes the model optimistic.

.. list-table::
   :header-rows: 1

   * - cause
     - effect in run ``c1``
   * - The model holds no derate. ``write_timing_model`` sets the SDC's
       derates aside, so the model leaves out the 5% OCV on cells and nets
       and the 10% on the SRAM views.
     - up to 46.3 ps at SS, 36.3 ps at TT and 31.1 ps at FF (``wb_ready``
       setup)
   * - The model counts every arc from an ideal edge at its pin, while the
       block was timed with a BUFx4 driver on each input. The driver's delay
       takes in part of the wire from the pin to the first cell, so the
       split between outside and inside moves with the driver.
     - up to 35.1 ps at SS, 31.7 ps at TT and 29.9 ps at FF (``tdi``
       setup)
   * - The model has one clock-to-output arc for each clock edge, the
       latest, and no earliest one.
     - a slice timing hold against the model sees each output 13.0 to
       78.0 ps later than the block's earliest at SS, 8.7 to 63.9 ps at TT
       and 5.8 to 54.9 ps at FF
   * - A clock-to-output arc adds the output load's effect on the last
       driver's delay only. The load's extra delay on the wire from that
       driver to the pin is missing.
     - up to 9.0 ps early at SS, 11.8 ps at TT and 14.2 ps at FF (``tdo``,
       then ``fill_ready``)

Together these make the model's setup up to 54.9 ps (SS) smaller than the
block's and its clock-to-output up to 37.3 ps (SS) earlier. Use the model to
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

.. list-table:: Mean clock arrival at the registers, in ps (run c1)
   :header-rows: 1

   * - clock
     - SS from the source
     - TT from the source
     - FF from the source
     - SS from the pin
     - TT from the pin
     - FF from the pin
   * - ``clk``
     - 555.8
     - 422.9
     - 349.4
     - 528.5
     - 407.9
     - 339.7
   * - ``pclk``
     - 348.0
     - 253.4
     - 202.2
     - 314.9
     - 234.8
     - 190.4
   * - ``tck``
     - 193.6
     - 142.7
     - 115.7
     - 159.8
     - 124.4
     - 104.3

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
edge in run ``c1``, so the LEF gives the exact shapes. ``make views`` checks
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
check. Run ``c1`` does not meet these budgets yet: it misses hold from the
request address and data ports by up to 72.9 ps (SS), and its port registers
lie up to 85.3 ps from the mean clock arrival (SS) against the 46.85 ps that
the specification allows.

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
     - run ``c1``
   * - workload power at TT
     - 54.2 mW, of which 22.3 mW in the SRAMs
   * - VDD drop
     - 1.41% (9.9 mV), worst at (177.8, 276.2) um
   * - VSS drop
     - 2.14% (15.0 mV), worst at (161.5, 275.4) um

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
