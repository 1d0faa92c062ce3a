Clock tree of run s2
====================

Run ``s2`` is the first to pass the clock tree, on the RTL of commit 8a49e2d
with its scan chains stitched after global placement (16 chains of 800 and
801 flops, one lockup latch). The tree took five attempts. Each was judged at
the tree stage, before timing repair, from ``cts_violators.txt`` and the
hook's own lines in ``4_1_cts.log``. Slacks are at SS in the functional mode
with parasitics estimated from placement.

SRAM clock gates
----------------

The plan hangs the SRAM clock pins on the register tree 30 to 40 ps early. The
gates of the wrappers are taken off the tree before it is built and hung on a
tree buffer after it. On a trial tree (run ``ct``, the placement of ``p2``),
the wrappers' ``ICGx2_ASAP7_75t_R`` took 110 ps from its clock pin to the
macro and gave 150 ps of slew there::

    probe:  on clkbuf_1_1__f_tck: ... gate 153.9 macro 265.1 slew 149.8

Each SRAM gate is therefore swapped for ``ICGx5_ASAP7_75t_L`` before the
tree is built, and the macro slew fell to 51 to 58 ps at SS. A tap is picked
for each gate by its measured arrival, in rounds that move all 14 gates
together, since each timing update of the clock network takes about 50 s.
Trying each tap alone took over five minutes for the first gate.

Register clock gates
--------------------

The tree builder puts the 67 register clock gates on a tree of their own
("Clock net core_clk for macros has 66 sinks") and clocks them about 300 ps
ahead of the registers, so their enables lose that time. Three fixes were
tried on the ``s2`` placement and none was kept:

.. list-table::
   :header-rows: 1

   * - attempt
     - WNS ps
     - TNS ns
     - hold ps
     - core register arrivals ps
   * - tree builder alone (trial ``ct``, ``p2`` RTL)
     - -238
     - -268
     - --
     - --
   * - gates split into 464 copies of at most 24 flops each
     - -489
     - --
     - --
     - --
   * - split, then hung on the register tree
     - -536
     - -79.1
     - -240
     - 567 to 842
   * - split, subtrees removed, then hung
     - -458
     - -75.9
     - -287
     - 600 to 865
   * - the same inside the flow
     - --
     - --
     - --
     - 476 to 925
   * - tree builder alone, SRAM gates hung (kept)
     - -224
     - -110
     - --
     - 521 to 719

The split copies went onto the gates' own tree in clusters up to 333 um
across, and moving hundreds of gates at once shifted the taps' arrivals from
round to round, so the rounds did not settle. The kept tree leaves the
register clock gates to the tree builder. The SRAM leads of the kept tree
are 13 to 52 ps (9 of the 14 within 30 to 40 ps).

Scan ports
----------

The first tree showed 16 endpoints at -8.7 ns: the stitched ``scan_in`` pins
reach SI pins of core flops, and the tck-referenced 9 ns input budget then
counts against the one-period bound of the crossing. The scan ports are now
gated by the scan enable (an AND2 on each ``scan_in`` and ``scan_out``), so
outside shift they form no path into or out of the functional clocks.

Clock report after repair
-------------------------

``make clock-report`` on ``4_cts.odb`` of ``s2`` after its repair, with
parasitics estimated from placement (``scripts/clock_report.py``, 12
sessions in 658 s), ends ``CLOCK_REPORT FAIL`` with 56 targets met and 40
missed. The functional mode's core clock:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion ps (min, mean, max)
     - skew ps
     - clock slew ps
     - worst port register ps
     - SRAM lead ps
   * - slow
     - 521, 632, 769
     - 248
     - 120
     - -110
     - 21 to 60
   * - typical
     - 392, 480, 573
     - 181
     - 119
     - -88
     - 19 to 49
   * - fast
     - 320, 397, 469
     - 149
     - 120
     - -77
     - 19 to 43

The port register that misses 46 ps by the most is
``u_miss_unit.fill_beat[130]``. The clock slew of 119 ps at typical (limit
60 ps) is at ``u_miss_unit.entry_way[10]``. The SRAM leads differ from the
hook's own figures (13 to 52 ps), which were taken before repair and against
the mean before the gates were hung. None of these is met yet. In scan shift the mean of ``tck`` lies on the core registers behind
the test clock mux, so the TAP's own registers stand 776 ps before it at SS.

::

    FAIL port registers func slow clk: 1472 registers, worst -110.2 ps from the mean at u_miss_unit.fill_beat[130]$_DFFE_PP_/CLK, limit 46 ps
    FAIL clock slew func typical registers: worst 118.5 ps at u_miss_unit.entry_way[10]$_DFFE_PN_/CLK, limit 60 ps

Sign-off checks before routing
------------------------------

Some of signoff's checks were run on the databases of ``s2`` before routing,
each in a folder of its own. ``files.odb`` pointed at the stage's database
through a variant folder of links, so these are not runs on a final layout.

.. list-table::
   :header-rows: 1

   * - database
     - checks
     - result
   * - synthesized netlist
     - gatesim (synthesized half), size
     - every bench run passes from three random starts and from all ones;
       69,561 cells
   * - ``3_3_place_gp`` (stitched)
     - ``--early``, equiv
     - pass (sdc 44 of 44, constrained 33 of 33); equiv 6 of 6
   * - ``3_5_place_dp``
     - equiv
     - 6 of 6
   * - ``4_1_cts_tree`` and ``4_cts``
     - equiv
     - fails on one register
   * - ``4_cts``
     - structure, crossings
     - pass, once the crossings and unread inputs were listed with reasons

The failing register is the last flop of chain 2::

    fail registers: 1 of 12950 registers' next states differ from the synthesised netlist: u_fault_map.retired_lines[205]

The scan port gating of the tree stage's first hook caused it. A long-wire
buffer that the resizer had put after this flop drove both ``scan_out[2]``
and functional loads of the flop, and the hook gated that buffer's input
with the scan enable, which held those loads low outside shift. Equiv on
the database after that hook alone, and after the hook with only the
gating, showed the same register; the scan enable's buffers alone did not.
The hook now gates each ``scan_out`` between the port and its net, and
renames the net, since the netlist would otherwise read a net named
``scan_out[2]`` as the port (equiv then found a loop through every
``scan_out``). With the fix, equiv after the hook differs only at the 14
SRAM clock gates, which the hook takes off the tree until they are hung
again after it. The ``s2`` databases predate the fix.

Run ``s2q`` took the ``s2`` tree before its repair through global routing
(no overflow) into detailed routing, which ended its first pass with
28,598 violations. It was not carried further.

What this calls for
-------------------

Run ``s2`` went from detailed placement straight to the tree, without the
placement repair (``3_6_place_repair_timing``) that took ``p2`` from -150 to
-2.9 ps, so the tree's repair started from -224 ps. The flow must run that
repair before the tree. A first try of it on ``s2`` began at -8,566 ps on
``scan_out[14]``, because the scan ports are gated only at the tree stage,
so the gating and the scan enable's buffers must move into the stitcher
first. It was stopped there. The worst paths left are RTL paths that ideal clocks
hid:
``rsp_ready`` (610 ps outside) into the clock gate enable of the response
register, through an inverter that drives 18 gate enables, and the tag
lookup's pending checks from ``bank_id_q``. They are left for the next RTL
change, together with the register clock gate handling of the tree.

.. image:: cts_s2.png
   :width: 320
   :alt: placement density of run s2 after the clock tree
