Retimed RTL, routed and signed, run c3
======================================

Run ``c3`` is a fresh clone built with ``make``: synthesis to the clock tree
at commit 14df6c9 (``make cts``, 6 threads), then global routing on 12
threads and ``make signoff`` (12 flow threads, 8 sign-off cores) at commit
eb81b87. The two commits differ only in the global routing hook, the ECO
stage, the specification and the ECO's settings, so the stages before global
routing are those of eb81b87 as well. It is the first routed run of the RTL
that holds the tag-loss fix and the spare-entry patrol (13bdac1) and the
retiming of 14df6c9, and of the current clock tree and flow.

.. image:: route_c3.png
   :width: 320
   :alt: routed layout of run c3

Changes since c2
----------------

- RTL (14df6c9), each from a class of ``c2``'s setup misses at the tree:

  - ``wb_data`` shows its two beat registers through a registered select,
    so ``wb_ready`` no longer enables the 256 beat registers (248 misses);
  - the response port shows two output entries in turn and loads an entry
    only when its registered valid bit says it is free, so ``rsp_ready``
    enables none of the data registers (256 misses);
  - a slot's error events are registered once more, so the error table's
    count and the APB log and counters no longer follow the spare decode
    and the channel correction in one cycle (105 misses, -31.2 ps).

  The bench passes 17 of 17 with a hit latency of 7 cycles and a March C-
  of 22,779 cycles (one more, since the pipeline is idle one cycle later);
  coverage and mutants pass (sign-off runs ``bench_fix`` and ``mut_fix``).
- Global routing (eb81b87): the repair hook routes the whole design again
  after its repair. The incremental route that it used ended ``c3``'s first
  attempt at the stage with GRT-0116 (congestion), after 140 new buffers,
  703 resized cells and 13 clones; the first route needs three extra
  iterations to reach no overflow.

Flow figures
------------

The hooks' own lines, functional mode, both corners loaded:

.. list-table::
   :header-rows: 1

   * - figure
     - ``c2``
     - ``c3``
   * - cells at synthesis
     - --
     - 70,059
   * - setup after the repair after placement
     - --
     - -5.1 ps (from -64.3)
   * - core register clock arrivals after the tree, SS
     - 388.4 to 456.2 ps, mean 416.9
     - 397.3 to 458.1 ps, mean 435.9
   * - SRAM clock lead after the tree, SS
     - 23 to 38 ps
     - 42.6 to 61.8 ps
   * - setup misses before the repair at the tree
     - 1,014
     - 461
   * - setup after the repair at the tree
     - -36.5 ps (515 endpoints)
     - -22.7 ps (32 endpoints)
   * - hold after the repair at the tree; hold buffers
     - -8.4 ps; 945
     - -5.5 ps; 781
   * - global routing, before the repair: setup WNS, TNS; hold
     - -72.5 ps, -12.80 ns; -13.5 ps
     - -57.5 ps, -4.98 ns; -22.5 ps
   * - global routing, after the repair: setup WNS, TNS; hold
     - -30.3 ps (failed after it)
     - -26.9 ps, -0.58 ns; -19.4 ps
   * - global routing overflow (usage)
     - 0 (14.28%)
     - 0 (14.30%) after the whole route again
   * - detailed routing
     - --
     - 1 h 02 min on 12 threads, 35.4 GB, 4 passes, 0 violations

The SRAM taps all reached the smallest buffer of their ladder in three
rounds and still lead by 42.6 to 61.8 ps at SS against the planned 35 ps:
the mean arrival rose by 19 ps from ``c2``, and the taps hang two levels
above the leaves. A tap one level lower, or a second stage, is the next
step; it was not tried.

Sign-off
--------

``make signoff`` ended with ``SIGNOFF FAIL``: 24 checks passed, ``faults``
ended in an error, and slack, clocks, electrical and record are open. The
fault case ``unreset_response_valid`` took the reset off a register that the
retimed response port no longer has, so its patch did not apply. Commit
cfb16f7 takes the reset off the output entries' valid bits instead, and
``signoff run --only faults`` then passes 2 of 2 (run ``faults_fix``).

Passed: size, placement, structure, design, grid, crossings, equiv (6 of 6),
bench (17 of 17), lvs, coverage, parasitics, corners, macros, power,
routing, gatesim (24 of 24, the BIST fault-load case on the final netlist
among them), ir, rtl, drc, exceptions, constrained, sdc, mutants and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - ``c3``
     - ``t1`` (RTL 340557e, c1's placement)
   * - setup, worst mode and corner
     - -25.3 ps func and scan_capture SS (72 and 77 endpoints)
     - -37.8 ps scan_capture SS (240)
   * - hold, functional
     - -30.9 ps SS (135), -24.2 ps TT (147), -24.5 ps FF (287)
     - -20.6 ps SS (9), -13.3 ps FF (170)
   * - hold, scan shift
     - -79.7 ps SS (336), -56.1 ps FF (826)
     - -67.6 ps SS (113), -44.5 ps FF (557)
   * - register clock slew at TT
     - 82.6 ps on 2 of 13,009 pins
     - 349.8 ps, 64 pins over
   * - slew, capacitance, fanout
     - slew and capacitance pass; one pin at fanout 33 (limit 32)
     - 111 slew pins over at SS
   * - power at TT on the workload; IR drop VDD, VSS
     - 48.8 mW; 1.36%, 2.13%
     - --
   * - cells at synthesis, placed; die area
     - 70,045, 73,971; 78,253 um2
     - --

The worst setup path runs from ``u_access_pipe.miss_alloc_tag`` through the
tag compare and the hit decision into ``u_tag_lookup.pending_entry``, the
tag write entry, the class that ``c1`` and ``c2`` also showed. ``wb_data``
misses its output budget by 0.3 ps behind the new beat select. The hold
misses are the fill and request inputs into their capture registers, and in
scan shift the same inputs against ``tck``; the scan shift constraints cut
hold only into the scan flops' data pins from registers, and the repair
after global routing does not repair hold.

The own checks on the final database: the floorplan and scan targets pass
(start utilization 52.2%, placed 54.4%, SLVT 6.0%, 16 chains of 805 to 806
flops), the scan shift simulation and its variants with the synchronizer
stages and the data inputs unknown pass and their two bad cases fail, and
the four-state reset simulation passes. The clock report
fails (``build/reports/clock/summary.txt``, functional mode)::

    mode  corner   clock  registers  min ps  max ps  mean ps  skew ps  slew ps  port regs  port worst ps  sram lead ps
    func  slow     clk        12848   370.4   439.3    413.1     68.9     87.7       1986          -29.9  36.2 to 66.1
    func  typical  clk        12848   273.4   331.6    305.8     58.1     58.5       1986          -23.9  29.8 to 51.3
    func  fast     clk        12848   218.6   271.3    245.7     52.7     44.1       1986          -22.1  26.8 to 43.3

It fails on the SRAM lead (13 of 14 macros outside 30 to 40 ps at SS) and
on the two register clock pins over 60 ps at TT. The core clock's mean
insertion at SS is 413 ps and its skew 68.9 ps (``t1``: 387.9 and 85.0). The
report's bad case stopped with an error, since it looked for the register
behind ``rsp_data[0]``, which now leaves through the entry select; commit
b5dae5d moves it to ``wb_valid`` and sets its lead bound to 50 ps, and on
``c3``'s database it then fails as it should (``make clock-report-bad``).

The views were built on ``c3``'s final database (``make views`` in the same
clone). The integration notes still quote run ``c1``.

The ECO stage ran on a copy of ``c3``'s routed database as run ``c3e``: it
closed hold in its own reading but left setup at -88.1 ps after routing, and
was rejected (runs/eco_c3e.rst).
