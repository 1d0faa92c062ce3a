Core clock tree by design, runs t1 and t3
=========================================

Runs ``t1`` and ``t3`` start from the placed database of run ``c1`` (RTL
340557e, flow of commit 87e8011 up to placement) and build the core clock
with ``flow/clock_tree.py`` in place of the tree builder. ``t1`` was routed
and judged by ``signoff run --only slack,clocks,electrical`` and then
``--only equiv,lvs,gatesim,routing,drc`` from a checkout of commit 1b45ea6,
which holds the RTL and constraints of ``c1``. The second run passed all
five: the cloned clock gates are equivalent to the synthesized netlist, and
the bench passes on the final netlist (24 of 24 items). ``t3``
stopped after global routing. Both ran on this machine with 4 to 10
threads a stage (detailed routing of ``t1`` on 10).

Cause
-----

On ``c1`` the core registers' clock arrived from 524 to 696 ps at SS
(mean 627 ps) after the tree. The path ran from the ``clk`` pin in the north
to the clock controller beside the TAP in the west and back, then through
a chain of delay buffers that the tree builder added to balance the
ungated registers against the gate tree. The tree builder clocked the
register clock gates on a tree of their own, up to 477 ps before the
registers' mean, and the gates drove up to 513 sinks spread up to 157 um wide. Hold repair after the tree
found 5,254 failing endpoints and ended at -57.6 ps.

Fix
---

``flow/clock_tree.py`` writes a Tcl script that the tree hook sources:

- the clock controller goes against the ``clk`` pin, with the root buffer
  beside it;
- every sink cluster (at most 20 sinks within 50 um of half perimeter) gets
  a leaf driver at its centre, and every register clock gate is cloned once
  for each cluster of its sinks (67 gates became 606 leaves on ``c1``'s
  placement, beside 444 buffer leaves);
- the trunk halves the leaves until a branch holds at most 128, and every
  branch is halved the same number of times, so that every sink lies at the
  same depth (root, four halving levels, one level of at most 12 leaves a
  buffer, the leaf);
- after legalization each trunk level and the leaves are resized towards
  their level's median arrival (``flow/hooks/cts.tcl``), and each SRAM clock
  gate hangs on a tap buffer of its own, sized to the 35 ps lead.

The tree builder then builds only the small trees of ``clk``, ``pclk``,
``apb_clk`` and ``tck``. ``t1`` ran a first version of the script, with a
trunk of fanout 8 below two halving levels, resizing of the leaves only,
and the SRAM gates hung on the trunk by arrival. ``t3`` ran the version of
commit 1b45ea6, which this commit keeps.

Results
-------

The tree builder's lines on ``t3`` (its count of gated leaves printed
1049 in place of 606, a fault of the message that this commit mends)::

    clock_tree: 5287 ungated sinks, 67 gates with 7480 sinks
    clock_tree: 444 ungated leaves
    clock_tree: 1050 leaves under a trunk of 127 buffers
    cts: balance round 3 leaves, 1050 cells, median 415.3 ps, worst 32.5 ps off, 147 resized
    cts: core register arrivals 388.0 to 448.3 ps, mean 416.3 ps

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - ``c1``
     - ``t1``
     - ``t3``
   * - core register clock arrivals after the tree, placement parasitics
     - 524 to 696 ps
     - 384 to 449 ps
     - 388 to 448 ps
   * - SRAM clock lead after the tree
     - 11 to 64 ps (routed, own clock report)
     - 39 to 49 ps
     - 32 to 41 ps
   * - endpoints failing hold before the repair after the tree
     - 5,254
     - 1,475
     - 1,134
   * - after the global routing repair: setup WNS, TNS
     - -36.0 ps, -0.47 ns
     - -10.3 ps, -0.07 ns
     - -17.6 ps, -1.48 ns
   * - after the global routing repair: hold WNS
     - -79.6 ps
     - -15.9 ps
     - -25.1 ps
   * - global routing overflow (usage)
     - 0 (14.12%)
     - 0 (14.04%)
     - 0 (14.01%)
   * - detailed routing
     - 1 h 48 min on 14 threads, 0 markers
     - 1 h 28 min on 10 threads, 0 markers after 8 passes
     - not run
   * - sign-off setup, worst mode
     - -22.8 ps (scan_capture, 453 endpoints)
     - -37.8 ps (scan_capture, 240 endpoints), -31.1 ps func (163)
     - --
   * - sign-off hold, func
     - -72.9 ps SS, -72.1 ps FF (1,189 endpoints)
     - -20.6 ps SS (9 endpoints), -13.3 ps FF (170)
     - --
   * - sign-off hold, scan_shift
     - -119.4 ps (896 endpoints)
     - -67.6 ps (113 endpoints)
     - --
   * - sign-off output hold, scan_shift
     - -70.8 ps
     - -34.0 ps (FF)
     - --
   * - pins over the slew limit, SS / TT / FF
     - 108 / 111 / 132
     - 111 / 62 / 75
     - --

The flow's figures are the repair hooks' own lines, with both corners in
one session. The sign-off figures of ``c1`` are those judged again with the
scan shift constraints of commit 1a3a2af, which ``t1``'s checkout also has.

Clocks
------

The own clock report (``make clock-report`` on ``t1``'s final database
and SPEF) in the functional mode, core clock::

    mode  corner   clock  registers  min ps  max ps  mean ps  skew ps  slew ps  port regs  port worst ps  sram lead ps
    func  slow     clk        12782   349.7   434.6    387.9     85.0     72.5       1472           43.0  32.9 to 55.9
    func  typical  clk        12782   258.1   326.5    288.1     68.4     62.7       1472           36.1  22.9 to 40.6
    func  fast     clk        12782   207.4   268.1    232.9     60.7     59.3       1472           32.7  17.7 to 32.9

Sign-off's ``clocks`` check on ``t1`` passed 34 of its 38 items in 56
minutes, among them the port registers in every mode and corner, where
``c1`` had registers up to 85.3 ps from the mean. It failed the clock slew at TT in each mode,
on 64 of 12,943 register clock pins::

    fail slew/func/TT: 349.81 ps (at most 60), u_apb_regs.request_wdata[0]$_DFFE_PP_/CLK; 64 of 12943 pins over

The same report on ``c1`` gave 494.3 to 678.4 ps at SS (mean 597.8 ps,
skew 184.1 ps) and port registers up to 90.1 ps from the mean. Every port
register of ``t1`` now lies within the 46 ps allowed at every corner. The
report fails on ``t1`` for two reasons. The clock slew at TT is 349.8 ps
behind the APB register gate (below) and 62.7 ps on the core clock, on a
gate leaf of 18 sinks over 40 x 9 um, which the 36 um leaves of commit
d311787 split. The SRAM lead is outside 30 to 40 ps on 11 macros at SS and
on 9 at FF. It scales with the corner, to 0.69 to 0.76 of the SS lead at
TT and 0.53 to 0.63 at FF, so a lead of at most 40 ps at SS leaves at most
25 ps at FF. No buffer delay meets the planned band at all three corners.

What failed and what is open
----------------------------

- The 24 registers behind the APB register clock gate had no tree: the
  tree builder builds a gated net only when it is listed, and ``t1`` listed
  only the roots. Their clock pins saw up to 517 ps of slew at SS, the worst
  of ``t1``'s slew misses. The tree hook now lists the nets behind the APB
  and TAP register gates (commit 43e79f9).
- The setup misses are on the mesh request ports. On ``req_data[100]`` the
  repair after the tree put a 177 ps hold cell (HB4xp67) ahead of the input
  buffer, and the capture register sits on an early leaf (with the early
  derate, its clock reaches it 66 ps before the register that the port
  budget counts from). ``t1``'s leaf resizing stopped at BUFx3, its
  smallest size then; the kept version goes down to BUFx2 and balances the
  trunk as well.
- ``t3`` was not routed. Its design is the one that ``make signoff`` now
  builds, on the current RTL, and no routed run of it exists yet.
- Insertion is about 376 ps at SS on ``t1`` after routing, against the aim
  of 350 ps. The four halving levels and the long first nets from the root
  (about 140 um each way) set it.
