Integration notes
=================

``llc_bank`` is handed to the LLC slice as a hardened block, placed eight
times in each slice. It is a 279.8 um square (run s2) with 14 SRAM macros inside,
signals on M1 to M7 and its power mesh on M8 and M9. The ports and registers
are defined in the LLC bank interface, and the design in the LLC bank
specification.

Views
-----

Every view is written from the signed-off database. Liberty is written in
one session a corner, so that each corner's view carries its own
clock-to-output times, and from an SDC without a driving cell on the clock
port, so that the port's driver is not counted into every arc.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the final layout, SRAM macros merged
   * - LEF
     - abstract with the signal pins, obstructions on M1 to M8, and the M9
       supply straps as pins
   * - Liberty
     - timing model at the slow corner (SS, 0.63 V, 100 C) and the fast
       corner (FF), one file each
   * - netlist
     - the signed-off Verilog netlist, with the scan chains stitched
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - one file for each mode: ``func``, ``scan_shift``, ``scan_capture``
       and ``mbist``

The SDC files are those the block was signed off with. Use them to time the
block flat inside the slice. They hold the block's port budgets, which you
must meet from the slice side, and the case analysis for each mode.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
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
       it.
   * - west
     - APB, TAP, scan, test, resets, ``pclk``, ``tck``, ``bank_id``
     - from north to south: ``bank_id``, ``rst_n``, ``pclk``, ``presetn``,
       the APB pins, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, on M4

``flow/floorplan.py`` places the pins, and the LEF gives their exact
positions. Place the mesh stop north of the bank and the memory controller's
channels to the east, since the budgets below assume short wires on those
sides.

Port budgets
~~~~~~~~~~~~

The block was timed with these delays outside it, counted from the mean
clock arrival at its port registers. Your side of each path must fit within
them.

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
10 fF. In ``scan_shift`` every port is held to 9 ns against ``tck``.

Clocks and resets
-----------------

``clk`` must be a 0.937 ns clock, entering at the centre of the north edge.
``pclk`` (10 ns) and ``tck`` (20 ns) are asynchronous to it and to each other,
and you need not balance them against ``clk``. The block's Liberty gives the
insertion delay of each clock to its port registers, and the slice tree must
balance the mesh stop and memory controller flops against that.

All three resets are asynchronous and active low. Each must be held for at
least its minimum length from the LLC bank interface (Resets). At power-up,
assert ``rst_n`` and ``presetn`` together for at least 40 ns, because only
then are the flags cleared that finish a cut writeback or response and that
record an unanswered synchronization request. After that, each reset may be
used alone.

``bank_id`` must be static while ``rst_n`` is high, and ``test_mode`` must be
0 in functional use. ``scan_en`` is read only while ``test_mode`` is 1.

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

Power
-----

The block draws about 60 mW under a sustained read-hit workload with the
scrubber running. Its static IR-drop share is 2.4% of the supply at that
power on each rail, which is the specification's 3% at 1.25 times the
workload power. The block's own analysis assumes bumps on a 50 um grid over
the block, VDD and VSS alternating, each feeding the M9 straps beneath a pad
20 um across. The share holds only if the slice feeds the block's M9 straps
in the same way, and the drop in the slice grid and the package adds to it.
The measured drop is pending until the sign-off run of the released block.

Test note
---------

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, shifted by
``tck`` with ``test_mode`` and ``scan_en`` high. Capture is at core rate with
``test_mode`` high and ``scan_en`` low. After ``scan_en`` falls, each domain's
clock controller waits four of its own cycles, gives exactly two pulses and
stops. The TAP flops, the synchronizer flops and the clock controllers'
flops are not on the chains. Write the patterns to these rules:

- Change ``scan_en`` only while ``tck`` is high. A change in the low half
  adds or loses one shift pulse.
- Wait eight ``tck`` cycles after ``test_mode`` rises before the first shift.
- Hold ``scan_en`` low for at least 12 ``tck`` cycles (240 ns) for each
  capture, so that the ``pclk`` domain also finishes its two pulses.
- Change ``test_mode`` only while the clocks are low or stopped.
- Keep ``pclk`` and ``clk`` running during capture, at their functional
  periods.

Memory BIST runs through the TAP. Load IR 0x8 (``MBIST_START``) and update
DR with 1, then poll IR 0x9 (``MBIST_STATUS``) until done. IR 0xA
(``MBIST_FAULTS``) gives the counts of retired lines, disabled ways, bad
spare entries and single-bit words. ``MBIST_STATUS[31:16]`` is the run time
in core cycles.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - scan chains
     - 16
     - design
   * - chain length, shortest and longest
     - pending
     - sign-off run on the final netlist
   * - scan flops in all
     - pending
     - sign-off run on the final netlist
   * - lockup latches
     - pending
     - sign-off run on the final netlist
   * - shift time of one load at 20 ns
     - pending, chain length times 20 ns
     - sign-off run on the final netlist
   * - BIST run time
     - pending, expected 22,533 cycles from the start on an idle core
       (21.1 us), plus the start handshake, at most 25,000
     - ``test=mbist`` on the final netlist

The pending figures are filled in from the sign-off run that the block is
released with.
