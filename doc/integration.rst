Integration notes
=================

``llc_bank`` is handed to the LLC slice as a hardened block, placed eight
times in each slice. It is a square block with 14 SRAM macros inside, signals
on M1 to M7 and its power mesh on M8 and M9. The ports and registers are
defined in the LLC bank interface, and the design in the LLC bank
specification.

The tables in these notes that name a run are generated from the sign-off,
the own clock report and the views of that run, which is the run whose views
you receive. The kit's SRAM views are typical only, so every timing figure
of a path that touches a macro, and the power and IR-drop figures, are
estimates.

.. include:: run_figures.rst
   :start-after: .. begin layout
   :end-before: .. end layout

Sign-off
--------

The views are written from the final database that ``make signoff`` built
and judged. Only a ``SIGNOFF PASS`` verdict signs the block off. The first
table gives each target of the specification that sign-off measures, and the
second gives every check of the run.

.. include:: run_figures.rst
   :start-after: .. begin targets
   :end-before: .. end targets

.. include:: run_figures.rst
   :start-after: .. begin checks
   :end-before: .. end checks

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
   * - GDS
     - ``llc_bank.gds``
     - the final layout: standard cells, fill cells, routing and the power
       grid. The kit ships the SRAMs as abstracts with no layout, so the 14
       SRAM instances are placed but reference empty cells (8 of
       ``fakeram7_2048x39``, 4 of ``fakeram7_128x64`` and one each of
       ``fakeram7_64x256`` and ``fakeram7_64x21``). They stay black boxes in
       the slice's GDS as well.
   * - LEF
     - ``llc_bank.lef``
     - abstract with the signal pins on their edges, VDD and VSS as pins on
       their M9 straps, and obstructions on M1 to M9 over the block
   * - Liberty
     - ``llc_bank_SS.lib``, ``llc_bank_TT.lib``, ``llc_bank_FF.lib``
     - timing model of the functional mode at each corner (see Timing
       model)
   * - netlist
     - ``llc_bank.v``
     - the flow's final Verilog netlist, with the 16 scan chains stitched
       and each scan flop on a scan input net of its own
   * - SPEF
     - ``llc_bank_SS.spef``, ``llc_bank_TT.spef``, ``llc_bank_FF.spef``
     - parasitics of the final layout, extracted by OpenRCX in the flow
       with the platform's rules. The ASAP7 rules have one process corner,
       so the three files hold the same extraction.
   * - SDC
     - ``llc_bank_func.sdc``, ``llc_bank_scan_shift.sdc``,
       ``llc_bank_scan_capture.sdc``, ``llc_bank_mbist.sdc``
     - the constraints of each mode as sign-off reads them, written out by
       OpenSTA on the final layout (see Constraints)
   * - pin order
     - ``llc_bank.pins``
     - the file that the floorplan placed the pins from (see Pins)

``model_comparison.rst`` and ``model_comparison.txt`` beside the views hold
the comparison of the timing model with the block (see Timing model).

.. include:: run_figures.rst
   :start-after: .. begin views
   :end-before: .. end views

Constraints
~~~~~~~~~~~

The SDC views are the mode files under ``flow/sdc``, read on the final
layout with the three corners loaded and written back with every query
resolved, so they need neither the project's scripts nor the sign-off
constraint library. Each port budget refers to the register clock pin that
lies nearest the mean clock arrival at all three corners. Sign-off picks that
register at each corner alone, so its port slacks can differ from a session
on these files by a picosecond or so. The sources give the reason for every
exception. Use the SDC views to time the block flat inside the slice with the
netlist and SPEF views. Sign-off's worst slack in each mode and corner is
given under Port budgets.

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
them, and each file's ``comment`` says so.

The first table compares the model, read in a wrapper whose ports go
straight to it, with the block's own timing at the same corner: the final
database, its SPEF and the functional constraints that sign-off reads, with
every figure counted from the block's pins. Setup and hold are taken as
``write_timing_model`` takes them, the data delay from the pin to the
register less the register's clock latency, plus the register's setup time
(hold the other way round). A negative setup means that data may arrive
after the clock edge at the pin. The scripts are
``scripts/views/compare_model.*``, and ``make views`` repeats the comparison
and fails where the model and the block differ by more than 1 ps once
drivers and derates are taken away (20 ps for the latest clock to output).

The model is optimistic against the block for four reasons, which the second
table sizes:

- It holds no derate. ``write_timing_model`` sets the SDC's derates aside, so
  the model leaves out the 5% OCV on cells and nets and the 10% on the SRAM
  views.
- It counts every arc from an ideal edge at its pin, while the block was
  timed with a BUFx4 driver on each input. The driver's delay takes in part
  of the wire from the pin to the first cell, so the split between outside
  and inside moves with the driver.
- It has one clock-to-output arc for each clock edge, the latest, and no
  earliest one, so a slice that times hold against the model sees each
  output later than the block's earliest.
- A clock-to-output arc adds the output load's effect on the last driver's
  delay only. The load's extra delay on the wire from that driver to the
  pin is missing.

.. include:: run_figures.rst
   :start-after: .. begin model
   :end-before: .. end model

Use the model to plan and build the slice, and sign off the slice flat with
the netlist, SPEF and SDC views. Where you time the slice with the model,
derate the block's instance as the block was derated and keep the block's
earliest clock-to-output for hold.

Clocks
------

``clk`` must be a 0.937 ns clock and enters at the centre of the north edge
on M5. ``pclk`` (10 ns) and ``tck`` (20 ns) enter on the west edge. They are
asynchronous to ``clk`` and to each other, and you need not balance them
against ``clk``.

The port budgets count from the mean clock arrival at the block's
registers. Balance the slice's flops that talk to a port, the mesh stop's
and the memory controller's, to the edge at the block's pin plus the mean
from the pin in the first table below. That mean is timed from an ideal edge
at the pin, with the block's derates. The mean from the source counts in the
BUFx4 driver on the clock port of the block's SDC, as sign-off does. The
second table gives the earliest, latest and mean arrival of each clock in
every mode, from the block's own clock report.

.. include:: run_figures.rst
   :start-after: .. begin arrival
   :end-before: .. end arrival

.. include:: run_figures.rst
   :start-after: .. begin clock-tree
   :end-before: .. end clock-tree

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

The placer moves each pin onto its nearest track, so the LEF gives the exact
shapes. ``make views`` checks that every pin of the final layout is in the
file once, on its edge and layer, in the file's order. Place the mesh stop
north of the bank and the memory controller's channels to the east, since
the budgets below assume short wires on those sides.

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
check. The budgets hold only while the port registers stay near the mean
arrival, which sign-off bounds to 5% of the clock's period (46.85 ps for
``clk``) at every corner.

.. include:: run_figures.rst
   :start-after: .. begin slack
   :end-before: .. end slack

.. include:: run_figures.rst
   :start-after: .. begin port-registers
   :end-before: .. end port-registers

Power
-----

The supplies enter on M9 alone. VDD and VSS each have straps 1.6 um wide at
a 12.5 um pitch across the core, VSS 3.2 um west of VDD, and the LEF gives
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
M9 straps in the same way. The power is that of the read-hit window of the
bench's workload run at TT.

.. include:: run_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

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
