Runs
====

Each row is one flow run of ``llc_bank`` on ``flow/config.mk``. Slacks are
at SS with 5% OCV and the specification's uncertainty; up to placement with
parasitics estimated from placement and ideal clocks, hold at FF, and WNS and
TNS the worst over func, scan_capture and mbist (scan_shift has positive
setup slack in every run). From the clock tree on, the figures are the
functional mode's from the flow's own repair log, with propagated clocks and
both corners loaded. Overflow and DRC count are for runs that reached global
and detailed routing.

Runs ``s5`` to ``s9``, ``c1``, ``e1``, ``t1``, ``t1e`` and ``t3`` use the RTL
of commit 340557e. Commit 13bdac1 changed the RTL for two findings with
failing bench tests (design review R28 to R34), run ``c2`` took it to global
routing, and commit 14df6c9 retimed it; run ``c3`` is the routed and signed
run of that RTL. Run ``c4``, the release 1.0 run, adds the credit select of
commit c388499. Run ``c5`` is ``c4``'s clone with the ECO stage of commits
e39ce56 and e50b941 on its routed database; ``c5i`` is that stage's first
attempt. Run ``c6`` is the same clone with the ECO stage of commit f021be1,
which writes its database before extracting it, and run ``c7`` the same
with the ECO stage of commit 9f77ab9, which also takes the delay chain off
tck's root. Run ``c8`` is a fresh clone of commit cf45717 built through
every stage on a new machine, and ``c8v`` two probes on a copy of its build
folder. Run ``c9`` is ``c8``'s clone with the threshold voltage session of
commit 317b076. Run ``r1p`` is a scratch clone of commit 927c4e7 built to
the clock tree, on which the scan enable constraints were probed, and run
``r1`` is a fresh clone of commit bc67de8, the RTL with five repairs and
an eight-beat request queue. Run ``r2`` is a fresh clone of commit fefd5ab,
which gives the reset gates of the ``clk`` ports a reset synchronizer of
their own, brought to commit 6f606be (scan capture constraints only) after
its clock tree stage, to commit 977ac01 for its ECO stage (far-load
buffers), and to commit 0326322 for the threshold voltage session of its
variant ``vt`` (the tag macros' clock flavour), whose sign-off failed. Run
``r3`` is the same clone at commit ac913e7, on a copy of ``vt``'s stages,
with the port sessions after the threshold voltage session. Run ``r4`` is a
fresh clone of commit 840bf7a on a new machine, built through the
threshold voltage session, with trials of the port register branch of commits
6700c5b and c3699b3 on two of its databases. Run ``r5`` is a fresh clone
of commit 7815514 on another new machine, brought to commit 7243343 for its
functional port session, and ended by the machine's replacement in that
session's routing. Run ``r6`` builds commit 7243343 again from an empty
build folder, with the port session of commit 0ae4fba (the whole design
routed again) and the flavour session of commit f3c6111, and is the
signed-off run of the current RTL.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - area um2 (util.)
     - record
   * - count32, count16
     - working tree after 170be0b
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 40,411 / 39,907
     - `SPARE_LINES from the first synthesis <spare_lines.rst>`_
   * - base
     - snapshot of 00:18, between 170be0b and 562e392
     - 3_3_place_gp
     - -250
     - -545
     - -14.6
     - --
     - --
     - 41,747 (54%)
     - `First placement <place_base.rst>`_
   * - base
     - the same
     - 3_6_place_repair_timing
     - -127
     - -256
     - +1.0
     - --
     - --
     - 41,788 (54%)
     - `First placement <place_base.rst>`_
   * - p2
     - 39a022e
     - 3_5_place_dp
     - -150
     - -234
     - --
     - --
     - --
     - 40,650 (54%)
     - `Placement after the RTL fixes <place_p2.rst>`_
   * - p2
     - 39a022e
     - 3_6_place_repair_timing
     - -2.9
     - -0.011
     - +0.25
     - --
     - --
     - 40,671 (54%)
     - `Placement after the RTL fixes <place_p2.rst>`_
   * - s2
     - 8a49e2d
     - 4_1_cts, tree built, before repair
     - -224
     - -62.8
     - --
     - --
     - --
     - --
     - `Clock tree of run s2 <cts_s2.rst>`_
   * - s2
     - 8a49e2d
     - 4_1_cts, after repair (2,649 hold buffers)
     - -95.5
     - -8.6
     - -96.3
     - --
     - --
     - +2.4% area
     - `Clock tree of run s2 <cts_s2.rst>`_
   * - s2
     - 8a49e2d
     - 5_1_grt, before repair
     - -105
     - -28.6
     - --
     - --
     - --
     - --
     - `Clock tree of run s2 <cts_s2.rst>`_
   * - s2q
     - 8a49e2d
     - 5_1_grt from the s2 tree before its repair, no repair
     - --
     - --
     - --
     - 0 (13.7% of M2 to M7)
     - --
     - --
     - `Clock tree of run s2 <cts_s2.rst>`_
   * - s2q
     - 8a49e2d
     - 5_2_route, first pass, stopped
     - --
     - --
     - --
     - 0
     - 28,598
     - --
     - `Clock tree of run s2 <cts_s2.rst>`_
   * - f3h
     - 8a49e2d, flow of 0da153e without the root buffer move
     - 4_1_cts, after repair (2,164 hold buffers)
     - -128.5
     - -0.98
     - -93.6
     - --
     - --
     - --
     - `Scan gating at placement and the clock gate tree <flow_f3.rst>`_
   * - f3
     - 8a49e2d, flow of 0da153e
     - 3_5_place_dp, after placement repair
     - -5.0
     - -0.014
     - -9.7
     - --
     - --
     - --
     - `Scan gating at placement and the clock gate tree <flow_f3.rst>`_
   * - f3
     - 8a49e2d, flow of 0da153e
     - 4_1_cts, after repair (14,057 hold buffers)
     - -132.2
     - -1.40
     - -15.7
     - --
     - --
     - +2.5% area
     - `Scan gating at placement and the clock gate tree <flow_f3.rst>`_
   * - s4
     - 8a49e2d, s2 placement, tree hook of 0da153e
     - 4_1_cts, after repair (13,309 hold buffers)
     - -100.4
     - -9.26
     - -22.7
     - --
     - --
     - +2.3% area
     - `Scan gating at placement and the clock gate tree <flow_f3.rst>`_
   * - s3
     - 8a49e2d, s2 placement, flow of b1dc448
     - 5_1_grt, after repair (2,649 + 352 hold buffers)
     - -103.4
     - -0.24
     - -88.7
     - 0 (14.6% of M2 to M7)
     - --
     - --
     - `First routed pass, run s3 <route_s3.rst>`_
   * - s5
     - 8372f5a (RTL of 340557e)
     - 3_5_place_dp, after placement repair
     - -2.1
     - -0.004
     - -9.9
     - --
     - --
     - --
     - `Scan gating at placement and the clock gate tree <flow_f3.rst>`_
   * - s5
     - 8372f5a (RTL of 340557e)
     - 4_1_cts, after setup repair, hold repair running
     - -35.4
     - -0.51
     - --
     - --
     - --
     - --
     - `Scan gating at placement and the clock gate tree <flow_f3.rst>`_
   * - s3
     - 8a49e2d, s2 placement, flow of b1dc448
     - 6_final, routed, signoff (func SS setup, FF hold)
     - -96.5
     - -2.74
     - -87.0
     - 0
     - 0
     - 91,707 cells
     - `First routed pass, run s3 <route_s3.rst>`_
   * - s6
     - s5 placement, tree of 546e90f
     - 4_1_cts, after repair (HB hold buffers allowed)
     - -32.9
     - -0.32
     - -57.1
     - --
     - --
     - +1.5% area
     - `Routed pass on the current RTL, run s6 <route_s6.rst>`_
   * - s7
     - s5 placement, sink clusters 16 / 30 um
     - 4_1_cts, after repair
     - -34.2
     - -0.43
     - -57.6
     - --
     - --
     - +1.5% area
     - `Routed pass on the current RTL, run s6 <route_s6.rst>`_
   * - s8
     - s5 placement, sink clusters 10 / 20 um
     - 4_1_cts, after repair
     - -38.8
     - -0.76
     - -59.8
     - --
     - --
     - +1.5% area
     - `Routed pass on the current RTL, run s6 <route_s6.rst>`_
   * - s6
     - s5 placement, flow of 546e90f
     - 6_final, routed, signoff (func SS setup, FF hold)
     - -88.6
     - -6.80
     - -55.7
     - 0 (14.07% of M2 to M7)
     - 0
     - 78,141 cells
     - `Routed pass on the current RTL, run s6 <route_s6.rst>`_
   * - s6g
     - s6 tree, repair of design rules and setup after global routing
     - 5_1_grt, after repair (routing parasitics)
     - -21.8
     - -0.13
     - -70.3
     - 0 before the repair
     - --
     - 120 buffers added
     - `Routed pass on the current RTL, run s6 <route_s6.rst>`_
   * - c1
     - 340557e; clean make signoff of commit 87e8011
     - 4_1_cts, after repair
     - -34.2
     - -0.43
     - -57.6
     - --
     - --
     - +1.5% area
     - `Clean build and sign-off, run c1 <route_c1.rst>`_
   * - c1
     - the same
     - 5_1_grt, after the repair hook (routing parasitics)
     - -36.0
     - -0.47
     - -79.6
     - 0 (14.12% of M2 to M7)
     - --
     - 126 buffers added
     - `Clean build and sign-off, run c1 <route_c1.rst>`_
   * - c1
     - the same
     - 6_final, routed, signoff (worst setup over modes at SS, worst func hold)
     - -22.8
     - -3.93
     - -72.9
     - 0
     - 0
     - 77,854 cells
     - `Clean build and sign-off, run c1 <route_c1.rst>`_
   * - s9
     - s5 placement, register clock gates hung at the ungated mean
     - 4_1_cts, stopped in the setup repair
     - -121.7
     - --
     - --
     - --
     - --
     - --
     - `Clean build and sign-off, run c1 <route_c1.rst>`_
   * - e1
     - 340557e; ECO stage of 072d54a on the routed database of c1
     - 5_3, ECO rounds routed again (flow's extraction, func constraints, slow corner)
     - -167.8
     - -17.0
     - -62.1 (fast)
     - --
     - 0
     - 388 + 3,574 cells added, 121 resized
     - `ECO rounds on the routed database, run e1 <eco_e1.rst>`_ (rejected)
   * - t1
     - 340557e; c1's placement, first version of the core tree
     - 4_1_cts, after the repair
     - -19.2
     - --
     - -9.2
     - --
     - --
     - 471 hold buffers
     - `Core clock tree by design, runs t1 and t3 <cts_t1.rst>`_
   * - t1
     - the same
     - 5_1_grt, after the repair hook
     - -10.3
     - -0.07
     - -15.9
     - 0 (14.04%)
     - --
     - --
     - `Core clock tree by design, runs t1 and t3 <cts_t1.rst>`_
   * - t1
     - the same
     - 6_final, routed, signoff --only slack,clocks,electrical
     - -37.8
     - -2.84
     - -20.6
     - 0
     - 0
     - --
     - `Core clock tree by design, runs t1 and t3 <cts_t1.rst>`_
   * - t3
     - 340557e; c1's placement, core tree of 1b45ea6
     - 5_1_grt, after the repair hook
     - -17.6
     - -1.48
     - -25.1
     - 0 (14.01%)
     - --
     - --
     - `Core clock tree by design, runs t1 and t3 <cts_t1.rst>`_
   * - c2
     - 13bdac1; flow of d311787 from the tree on
     - 4_1_cts, after the repair
     - -36.5
     - --
     - -8.4
     - --
     - --
     - 945 hold buffers
     - `Current RTL and flow to global routing, run c2 <flow_c2.rst>`_
   * - c2
     - the same, global routing hook of f771d2f
     - 5_1_grt, before the repair hook; the stage failed with GRT-0116 after it
     - -72.5
     - -12.80
     - -13.5
     - 0 (14.28%)
     - --
     - --
     - `Current RTL and flow to global routing, run c2 <flow_c2.rst>`_
   * - t1e
     - 340557e; t1's routed database, ECO stage of d0392a6
     - ECO rounds, stopped in detailed routing at 956,841 violations
     - -19.5
     - -0.47
     - 5.6
     - --
     - --
     - 2,986 new cells
     - `ECO stage on t1's routed database, run t1e <eco_t1e.rst>`_
   * - c3
     - 14df6c9; flow of eb81b87 from global routing on
     - 4_1_cts, after the repair
     - -22.7
     - --
     - -5.5
     - --
     - --
     - 781 hold buffers
     - `Retimed RTL, routed and signed, run c3 <flow_c3.rst>`_
   * - c3
     - the same
     - 5_1_grt, after the repair hook and a whole route again
     - -26.9
     - -0.58
     - -19.4
     - 0 (14.30%)
     - --
     - --
     - `Retimed RTL, routed and signed, run c3 <flow_c3.rst>`_
   * - c3
     - the same
     - 6_final, make signoff
     - -25.3
     - -0.82
     - -24.5
     - 0
     - 0
     - 11,130 (54.8%)
     - `Retimed RTL, routed and signed, run c3 <flow_c3.rst>`_
   * - c3e
     - 14df6c9; c3's routed database, ECO stage of eb81b87
     - ECO rounds routed, flow's reading after routing; rejected
     - -88.1
     - -3.31
     - 1.0
     - --
     - 0
     - 2,981 new cells
     - `ECO stage on c3's routed database, run c3e <eco_c3e.rst>`_
   * - c4
     - c388499
     - 3_5_place_dp, after the repair after placement
     - -2.3
     - -0.02
     - -10.9
     - --
     - --
     - 70,025 cells at synthesis
     - `Hold repair at global routing and an early compare stage, run c4 <flow_c4.rst>`_
   * - c4
     - the same
     - 4_1_cts, tree of c341d9d, after repair
     - -28.0
     - --
     - -5.6
     - --
     - --
     - 147 hold buffers
     - `Hold repair at global routing and an early compare stage, run c4 <flow_c4.rst>`_
   * - c4
     - the same
     - 5_1_grt, hooks of c5e6fd0, after setup and hold repair and a whole route again
     - -30.2
     - -0.75
     - -12.7
     - 0 (14.21%)
     - --
     - 312 hold buffers
     - `Hold repair at global routing and an early compare stage, run c4 <flow_c4.rst>`_
   * - c4
     - the same
     - 6_final, make signoff at dd8aaff (hold cell trim before detailed routing); release 1.0
     - -22.3
     - -0.30
     - -14.4
     - 0
     - 0
     - 11,241 (55.0%)
     - `Hold repair at global routing and an early compare stage, run c4 <flow_c4.rst>`_
   * - c5i
     - c388499; c4's routed database, ECO stage of 6e67543
     - ECO functional session, reading before routing; routing only the touched nets stopped in the third pass with DRT-1231
     - +5.0
     - 0
     - +10.0
     - --
     - 339 after the second pass
     - 1,935 new cells
     - `ECO stage on the routed database, run c5 <flow_c5.rst>`_
   * - c5
     - the same; c4's routed database, ECO stage of e39ce56 and e50b941
     - ECO functional session routed again, flow's reading after routing
     - -40.8
     - -0.47
     - +8.4
     - --
     - 0
     - 1,935 new cells
     - `ECO stage on the routed database, run c5 <flow_c5.rst>`_
   * - c5
     - the same
     - ECO threshold voltage session on the routed database (97 swaps)
     - -20.0
     - --
     - +8.4
     - --
     - 0
     - --
     - `ECO stage on the routed database, run c5 <flow_c5.rst>`_
   * - c5
     - the same
     - 6_final, make signoff at e50b941 (ECO stage): SIGNOFF FAIL on routing, drc and lvs, so make final leaves the stage out
     - -10.8
     - -0.01
     - +2.6 (worst of the functional modes; scan shift -24.8)
     - --
     - 0 in the router; corner spacing misses in signoff
     - 76,986 cells, utilization 54.8%
     - `ECO stage on the routed database, run c5 <flow_c5.rst>`_
   * - c6
     - the same; c4's routed database, ECO stage of f021be1
     - ECO functional session routed again, flow's reading after routing
     - -40.8
     - -0.37
     - +7.3
     - --
     - 0
     - 1,959 new cells
     - `ECO stage with a clean route, run c6 <flow_c6.rst>`_
   * - c6
     - the same
     - ECO threshold voltage session on the routed database (59 swaps)
     - -20.4
     - --
     - +7.3
     - --
     - 0
     - --
     - `ECO stage with a clean route, run c6 <flow_c6.rst>`_
   * - c6
     - the same
     - 6_final, make signoff at f021be1: SIGNOFF FAIL only on slack and on c4's pending rows; routing, drc and lvs pass
     - -11.6
     - -0.02
     - +7.3 (worst of the functional modes; scan shift -20.6)
     - --
     - 0; signoff routing passes
     - 77,010 cells, utilization 55.2%
     - `ECO stage with a clean route, run c6 <flow_c6.rst>`_
   * - c7
     - the same; c4's routed database, ECO stage of 9f77ab9
     - ECO functional session routed again, flow's reading after routing
     - -17.6
     - -0.04
     - +6.0
     - --
     - 0
     - 1,895 new cells
     - `ECO stage without the test clock's delay chain, run c7 <flow_c7.rst>`_
   * - c7
     - the same
     - ECO threshold voltage session on the routed database (7 swaps)
     - -4.8
     - --
     - +6.0
     - --
     - 0
     - --
     - `ECO stage without the test clock's delay chain, run c7 <flow_c7.rst>`_
   * - c7
     - the same
     - 6_final, make signoff at 9f77ab9: SIGNOFF FAIL only on c6's pending slack row; every setup and hold item passes
     - +0.03
     - 0
     - +3.0 (worst of every mode, scan shift included)
     - --
     - 0; signoff routing passes
     - 76,936 cells, placed utilization 54.8% (own check)
     - `ECO stage without the test clock's delay chain, run c7 <flow_c7.rst>`_
   * - c7
     - the same
     - 6_final, whole make signoff at 01c1191: SIGNOFF PASS (29 passed); own checks pass but for the SRAM clock lead; release run SIGNOFF PASS (30 passed), tag v1.1
     - +0.03
     - 0
     - +3.0 (worst of every mode, scan shift included)
     - --
     - 0; signoff routing and drc pass
     - 76,936 cells, placed utilization 54.8% (own check)
     - `ECO stage without the test clock's delay chain, run c7 <flow_c7.rst>`_
   * - c8
     - cf45717 (the RTL of c4)
     - every stage in one fresh clone: make cts FLOW_CORES=8, make signoff FLOW_CORES=12; ECO functional session after routing, flow's reading
     - -17.6
     - -0.04
     - +6.0
     - --
     - 0
     - 1,895 new cells in the ECO stage, as c7
     - `Every stage from a fresh clone at the current commit, run c8 <flow_c8.rst>`_
   * - c8
     - the same
     - 6_final, make signoff: SIGNOFF PASS (30 passed, lock among them, record 18 of 18 equal to c7); own checks pass but for the SRAM clock lead
     - +0.03
     - 0
     - +3.0 (worst of every mode, scan shift included)
     - --
     - 0; signoff routing and drc pass
     - 76,936 cells, placed utilization 54.8% (own check)
     - `Every stage from a fresh clone at the current commit, run c8 <flow_c8.rst>`_
   * - c8v
     - the same, threshold voltage session with a 10 ps margin on register paths (probe)
     - 6_final, signoff --only slack,electrical: both pass
     - +0.48
     - 0
     - +3.0
     - --
     - --
     - 75 swaps in place of 7
     - `Every stage from a fresh clone at the current commit, run c8 <flow_c8.rst>`_
   * - c8v
     - the same, 10 ps margin on every path, 30 ps hold guard on port and macro paths (probe; commit 317b076)
     - 6_final, signoff --only slack,electrical: both pass; func +5.9, mbist +7.9, scan_capture +0.48
     - +0.48
     - 0
     - +3.0
     - --
     - --
     - 146 swaps in place of 7
     - `Every stage from a fresh clone at the current commit, run c8 <flow_c8.rst>`_
   * - c9
     - 317b076 (the RTL of c4); c8's clone, threshold voltage session with a 10 ps margin
     - ECO threshold voltage session on the routed database (146 swaps)
     - -4.8
     - --
     - +6.0
     - --
     - 0
     - --
     - `A setup margin in the threshold voltage session, run c9 <flow_c9.rst>`_
   * - c9
     - the same
     - 6_final, make signoff: SIGNOFF PASS (29 passed, lock among them; record renewed); own checks pass but for the SRAM clock lead
     - +0.48 (scan_capture; func +5.9, mbist +7.9)
     - 0
     - +3.0 (worst of every mode, scan shift included)
     - --
     - 0; signoff routing and drc pass
     - 76,936 cells, placed utilization 54.8% (own check)
     - `A setup margin in the threshold voltage session, run c9 <flow_c9.rst>`_
   * - r1p
     - 927c4e7 (the RTL of c4); scan_en left free in scan shift
     - 4_cts, clock report and timing probes in scan_shift; signoff --early
       on its placement: ``constrained`` fails on the synchronizer path
     - +108.5 (scan_en to the shift gate flop, scan_shift SS, placement
       parasitics)
     - --
     - +383.5 (scan_en to the scan enable pins, FF)
     - --
     - --
     - --
     - `First layout of the repaired RTL, run r1 <flow_r1.rst>`_
   * - r1
     - bc67de8 (five repairs, eight-beat request queue)
     - 3_place, after the repair
     - -11.3
     - -0.13
     - -11.1
     - --
     - --
     - 74,027 cells at synthesis, start utilization 53.0% (own check)
     - `First layout of the repaired RTL, run r1 <flow_r1.rst>`_
   * - r1
     - the same
     - 4_cts, after the repair (1,131 hold buffers)
     - -46.0
     - --
     - --
     - --
     - --
     - --
     - `First layout of the repaired RTL, run r1 <flow_r1.rst>`_
   * - r1
     - the same
     - 5_1_grt, after the setup and hold repair and the whole route again
     - -53.8
     - -2.45
     - -13.6
     - 0 (14.54%)
     - --
     - --
     - `First layout of the repaired RTL, run r1 <flow_r1.rst>`_
   * - r1
     - the same
     - 5_2_route, detailed routing; stopped in the ECO stage
     - --
     - --
     - -16.3 (scan shift FF, ECO session, routed extraction)
     - --
     - 0
     - --
     - `First layout of the repaired RTL, run r1 <flow_r1.rst>`_
   * - r1
     - the same
     - ECO functional session on the routed extraction, before its routing;
       stopped in that routing
     - -14.9
     - -0.09
     - +9.9
     - --
     - --
     - --
     - `First layout of the repaired RTL, run r1 <flow_r1.rst>`_
   * - r2
     - fefd5ab (r1's RTL, the port gates on a reset of their own)
     - 3_place, after the repair
     - -3.4
     - -0.05
     - -10.7
     - --
     - --
     - 73,652 cells at synthesis
     - `Layout of the repaired RTL, run r2 <flow_r2.rst>`_
   * - r2
     - the same
     - 4_cts, after the repair (961 hold buffers)
     - -78.7
     - --
     - --
     - --
     - --
     - --
     - `Layout of the repaired RTL, run r2 <flow_r2.rst>`_
   * - r2
     - the same
     - 5_1_grt, after the setup and hold repair and the whole route again
     - -68.3
     - -4.30
     - -16.0
     - 0 (14.62%)
     - --
     - --
     - `Layout of the repaired RTL, run r2 <flow_r2.rst>`_
   * - r2
     - the same
     - 5_2_route, detailed routing (1 h 36 min on 12 threads)
     - -56.4 (routed extraction, ECO session)
     - -1.53
     - -8.4 (FF); scan shift -20.7 (FF)
     - --
     - 0
     - --
     - `Layout of the repaired RTL, run r2 <flow_r2.rst>`_
   * - r2
     - the same, with the ECO stage of 8e917cd
     - ECO functional session, after its edits and before its routing;
       stopped in that routing
     - +5.1
     - 0
     - +10.0 (FF)
     - --
     - --
     - 20 slew misses
     - `Layout of the repaired RTL, run r2 <flow_r2.rst>`_
   * - r2 (noeco)
     - the same; its routed database with the flow's own fill and final
       stages, no ECO stage
     - 6_final, signoff run (stopped before its end): slack, electrical and
       crossings fail; drc, lvs, routing, gatesim, equiv, rtl, ir pass
     - -56.4 (func SS, sign-off)
     - --
     - -46.0 (scan shift SS, sign-off)
     - --
     - 0; signoff routing and drc pass
     - 25 slew misses at SS
     - `Layout of the repaired RTL, run r2 <flow_r2.rst>`_
   * - r2
     - the same, with the ECO stage of 977ac01
     - 5_2_eco, the functional session's whole routing (1 h 28 min on 12
       threads, 37.9 GB); threshold voltage session after it
     - -13.2 after routing; -3.7 after the session (5 misses, tag macros 1
       and 2)
     - -0.13 after routing
     - +1.4 (FF)
     - --
     - 0
     - 0 slew misses
     - `Layout of the repaired RTL, run r2 <flow_r2.rst>`_
   * - r2 (vt)
     - the same, with the threshold voltage session of 0326322
     - 6_final, ``make signoff`` with ``--record``: FAIL (slack: scan shift
       hold; clocks: clk port skew; electrical: scan_en port buffer); 27
       checks pass
     - +9.7 (scan_capture SS, sign-off)
     - --
     - -10.9 (scan shift FF, sign-off)
     - --
     - 0; signoff routing, drc and lvs pass
     - 82,779 cells besides macros, filler and taps
     - `Layout of the repaired RTL, run r2 <flow_r2.rst>`_
   * - r3
     - the same, with the port sessions of ac913e7 on ``vt``'s stages
     - 6_final, ``make signoff`` with ``--record``: FAIL (clocks: clk port
       skew at FF, 53.5 ps, 112 registers); 28 checks pass, slack and
       electrical among them
     - +7.4 (func SS, sign-off)
     - --
     - +1.4 (func FF, sign-off); scan shift +4.8 (FF)
     - --
     - 0 after the port session's routing; signoff routing, drc and lvs
       pass
     - 82,784 placed cells (56.0%)
     - `Port ECO on the repaired RTL's layout, run r3 <flow_r3.rst>`_
   * - r4
     - fefd5ab's RTL, fresh clone of 840bf7a
     - 5_2_eco_vt (the port sessions had begun when the machine was shut
       down); trials of the port register branch step on 4_cts and
       5_2_route (edits only)
     - -68.3 (global routing, after the whole route again)
     - -4.30
     - -16.0
     - 0 (14.62%)
     - 0 (detailed routing)
     - 73,652 cells at synthesis
     - `Port register branches on the repaired RTL, run r4 <flow_r4.rst>`_
   * - r5
     - fefd5ab's RTL, fresh clone of 7815514, at 7243343 for the port
       sessions
     - detailed routing of the functional port session (273 violations
       left when the machine was replaced); no final database
     - +5.3 (port session's own reading, SS)
     - --
     - +1.3 (port session's own reading, FF)
     - 0 (14.62%)
     - 0 after the ECO stage's routing
     - 73,652 cells at synthesis
     - `Port register branches in a layout, run r5 <flow_r5.rst>`_
   * - r6
     - fefd5ab's RTL, fresh clone of 7243343, at 0ae4fba and f3c6111 for
       the port sessions
     - 6_final, ``make signoff`` with ``--record``: SIGNOFF PASS, 29
       passed
     - +6.7 (func SS, sign-off)
     - --
     - +1.2 (scan shift FF, sign-off); func +4.5 (FF)
     - 0 (14.62%)
     - 0 after the port session's routing; signoff routing, drc and lvs
       pass
     - 82,991 placed cells (56.0%)
     - `Port register branches to sign-off, run r6 <flow_r6.rst>`_
