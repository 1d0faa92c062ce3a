ECO stage on the routed database, run c5
========================================

Run ``c5`` is run ``c4``'s clone brought to commit e39ce56 and built with
``make signoff FLOW_CORES=12 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``, which
was stopped in the final stage once the ECO's reading after routing was
read, and built again at e50b941 with ``SIGNOFF_CORES=12``. The
stages from synthesis to detailed routing are ``c4``'s: no input of theirs
changed after dd8aaff, and make found each of them up to date. The new ECO
stage (flow/eco.tcl, run from flow/flow.mk in place of the flow's fill
stage at those commits; ``make final LLC_ECO=1`` since the commit after
e50b941) ran on ``c4``'s routed database on 12 threads, followed by the
final stage, the whole sign-off and the own checks.

.. image:: route_c5.png
   :width: 320


The ECO stage
-------------

Two sessions read the routed layout as OpenRCX extracts it (the extraction
gave -38.4 ps of scan shift hold at SS where sign-off read -38.3 ps on
``c4``'s final database):

1. A scan shift session writes every endpoint under 5 ps of hold in that
   mode, with its start point and slack at each corner (379 needs, 264
   start and end pairs).
2. A functional session makes the edits:

   - threshold voltage swaps to SLVT on the data path cells of every path
     under the 5 ps setup margin at SS (the flavours share their layout, so
     no wire changes), four rounds;
   - design rule repair with a 10% margin;
   - setup repair with sizing and buffering;
   - the clock gates of leaves over 65 ps of clock slew at SS swapped for
     ICGx5 (all twelve such leaves hung on an ICGx1);
   - for each scan shift need, a delay cell on its path at the input pin
     with the most functional setup slack through it, stepped up an HB ladder
     until the need is met at both corners or the functional setup slack
     through it would fall under 5 ps. What a cell adds is read on the same
     path in functional mode, and a need is read less what the edits before
     it gave its path;
   - functional hold repair with a 10 ps margin, and setup repair again.

   It then legalizes the new and resized cells only, updates the global
   routes of the nets whose connections changed, routes the whole design
   again from the guides, places the filler cells and writes
   ``5_3_fillcell.odb``.

The functional session's own lines (the flow's two corners loaded at once;
new nets estimated from Steiner trees)::

    before: slow setup -19.9 hold 4.8, fast setup 116.3 hold -14.4, setup TNS -457, hold TNS -54 ps, 32 slew
    threshold voltage rounds: 252, 12, 10 and 4 cells swapped to SLVT (SLVT 5.4% of the cells)
    after the threshold voltage swaps: slow setup -9.0, setup TNS -24 ps
    after design rule repair: 0 slew misses
    after setup repair: slow setup 0.8 hold 2.5, fast hold -14.4
    12 clock gates upsized (worst register clock slew on a leaf before: 99.7 ps at SS, after: 27.6 ps)
    scan shift hold: 253 delay cells (111 short of their need), 9 needs without a place
    after the scan shift hold cells: slow setup 5.0 hold 2.4, fast setup 124.6 hold -14.4
    after hold repair (1,676 hold buffers): slow setup 5.0 hold 18.5, fast setup 124.6 hold 10.0
    1935 new, 46 resized, 0 moved and 290 threshold voltage swapped cells; 3956 nets touched

Of the 253 scan shift delay cells, 29 fall more than 5 ps short of their
need at a corner: the request data inputs 0 to 32, ``req_valid`` into
``u_req_port.req_ready`` and ``rsp_ready`` into ``u_rsp_port.tail_pending``
and the credit count. The nine needs without a place are four ``scan_in``
paths, which functional mode does not time, four request data inputs and
``rsp_ready`` into ``u_rsp_port.credits[3]``, whose functional setup slack
was under the margin at every pin of the path.

A weakness seen in the stage's report and not read further: on several
request data inputs the ladder stopped one step short while the setup
slack it had logged for the kept cell was 14 to 19 ps, more than the next
step's delay at SS. Whether the weaker cell's output slew, which raises the
capture register's setup time, explains it was not read.

After the whole design was routed again (70 minutes of detailed routing,
7 router passes to 0 violations on 12 threads, 37.1 GB at its peak; 82
minutes for the session), the session's reading on its own extraction
was::

    after routing: slow setup -40.8 hold 18.2, fast setup 108.6 hold 8.4, setup TNS -472 ps, hold TNS 0, 0 slew

All 43 setup misses were mesh input capture paths through the scan shift
delay cells (``req_addr[12]`` at -40.8 ps): the new routes of those cells'
nets were slower than their Steiner estimates. Commit e50b941 then added the
last session, flow/eco_setup.tcl, which swaps the data path cells of every
setup miss one threshold voltage flavour faster on the routed database and
keeps every wire::

    eco: setup: before: slow setup -40.8 hold 18.2, fast setup 108.6 hold 8.4, 43 setup misses at SS
    eco: setup: round 1, 97 cells swapped one flavour faster: slow setup -20.0 hold 18.2, fast setup 111.0 hold 8.4, 4 setup misses at SS
    eco: setup: round 2, 0 cells swapped one flavour faster

A probe on the same database before that commit, reading scan shift on the
same extraction, counted 28 scan shift hold misses at FF before the swaps
and 41 after, at the same worst -14.1 ps.

The ``5_3_fillcell.odb`` of the functional session (e39ce56) became
``5_2_eco.odb``, the name that e50b941's make rule gives it, by a rename
that kept its date, so that make ran only the new session and the stages
after it.

The first attempt, run ``c5i``
------------------------------

The same edits at commit 6e67543 routed again only the 3,956 touched
nets, keeping every other wire. The router's pin access report counted 0
instance terminals with access points, its first pass took 25 minutes on 12
threads (5,014 violations), its second left 339, and its third stopped with
DRT-1231 on ``u_mbist.bist_cycles[8]$_SDFF_PN0_/SE``, a pin of a net whose
wires were kept. The router computes access points only for the pins of
unrouted nets, so a kept net that it rips up has none. Commit e39ce56 routes
the whole design again instead, as the detailed routing stage does.

Sign-off
--------

``make signoff FLOW_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on
the database of e50b941 ended::

    SIGNOFF FAIL llc_bank (not signed off): 22 passed; failed: routing, drc, lvs, clocks, electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels

``clocks``, ``electrical`` and ``record`` failed only because ``c4``'s
pending rows had nothing left under them (``record`` wrote 16 figures, as
``--record`` does, and compared none). The record it renewed was not
committed, since ``make final`` leaves the ECO stage out. In detail:

- Passed: size, placement, structure, design, grid, bench (17 of 17),
  crossings, equiv (6 of 6), coverage, parasitics, corners, power, gatesim
  (24 of 24), macros, ir, mutants, rtl, exceptions, constrained, sdc.
- ``clocks``: every item passes, the register clock slew at TT and the port
  registers at every mode and corner among them (c4: 66.8 ps of clock slew
  on 36 pins); the check fails only because the pending row written for
  ``c4`` has nothing left under it.
- ``electrical``: every slew, capacitance and fanout item passes at every
  mode and corner (c4: 32 slew pins at SS); the check fails only because
  the pending row written for ``c4`` has nothing left under it.
- ``slack``: 84 of 90 items pass. Setup misses -2.9 ps in func and mbist at
  SS (1 endpoint) and -10.8 ps in scan_capture at SS (2), all ``req_valid``
  into ``u_req_port.req_ready`` through its scan shift delay cell. Every
  functional, scan capture and mbist hold item passes (worst +2.6 ps,
  scan_capture FF). Scan shift hold misses -22.1 ps at SS (18 endpoints),
  -21.8 ps at TT (33) and -24.8 ps at FF (89); the worst are ``fill_data[71]``
  and ``fill_data[90]`` into ``u_miss_unit.fill_beat``, where the design rule
  repair of the functional session had resized the hold delay cell of the
  repair after global routing (``hold19717`` on ``fill_data[71]``, now a
  BUFx2) to mend the slew of the net behind it, so that path lost the delay
  its scan shift hold needs. The fill inputs were not among the session's
  scan shift needs, since they passed before its edits.
- ``lvs`` fails gds/wires: 13 wires, vias or pins of the database are
  missing from the GDS, all on M2 (first at 80.934 175.077 um). At three of
  those places the database holds a 3 nm M2 segment with zero end extension
  beside a VIA23 (net ``_006671_``: ``VIA23 ( 200640 177003 ) ( 200637 * 0
  )``); that these are the missing shapes was not confirmed.
- ``routing`` fails 15 of 20 items on corner spacing between nets: 861
  pairs on M2 (first ``_000009_`` and ``eco_shift_hold_4_net21051`` at
  161.307 191.763 um), 5,783 on M3, 1,172 on M4 and 70 on M5, which the
  router's own check, at 0 violations, did not count.
- ``drc`` fails 7 of 9 items: gds/wires as above, and V1.M2.EN.2 (38,752
  markers in the 157 windows the deck ran on), M3.S.6 (3,457), M2.S.6
  (548), V1.S.3 (15), M4.S.2 (2) and M2.S.2 (1), none of which stock blocks
  break. ``c4``, routed by the flow's detailed routing stage, had none. The
  ECO session called the router with the stage's arguments; what differs
  was not found.

The own checks, run on the same final database beside the sign-off: the
floorplan and scan targets pass (placed utilization 54.8%, SLVT 6.3% of
76,986 cells), the scan shift simulation and its variants pass and their bad
cases fail, the four-state reset simulation passes, the routing bad case
fails as it should. The clock report fails on the SRAM lead only (38
items)::

    mode  corner   clock  registers  min ps  max ps  mean ps  skew ps  slew ps  port regs  port worst ps  sram lead ps
    func  slow     clk        12848   343.4   434.9    392.4     91.5     64.3       1986           28.8  39.8 to 61.3
    func  typical  clk        12848   257.3   329.9    293.1     72.6     46.9       1986           29.0  33.6 to 48.2
    func  fast     clk        12848   209.3   274.6    238.3     65.3     38.2       1986           30.5  29.5 to 42.3

Conclusion
----------

The ECO stage closes the register setup paths, ``wb_data``, functional hold
at every corner, the design rules and the register clock slew, and nearly
halves the worst scan shift hold miss, but its whole route again breaks
``routing``, ``drc`` and ``lvs``. ``make final`` therefore leaves it out (``LLC_ECO=1`` puts it in),
the release stays ``c4``'s, and ``signoff/pending`` keeps ``c4``'s rows.
Next: route the ECO with the detailed routing stage's own script, or find
the setting that differs (the corner spacing misses suggest a rule the
ECO session's router did not load), and keep the scan shift delay cells out of the
design rule repair (a buffer after the delay cell instead of resizing it).
