ECO stage on t1's routed database, run t1e
==========================================

Run ``t1e`` is the ECO stage (``make eco FLOW_VARIANT=t1e`` on 5 threads,
flow/eco.tcl of commit d0392a6) on a copy of run ``t1``'s routed database
(``5_2_route.odb``, RTL 340557e). It tried two changes to the stage: the
scan shift round repaired the fill and writeback inputs as well, and the
functional round removed the wires of the nets its edits touched only,
keeping the rest. It was stopped in detailed routing and has no final
database.

The stage's own lines (flow's corners, both loaded, routed parasitics from
OpenRCX)::

    eco: scan_shift: before: slow setup 74.7 hold -53.2 ps, fast setup 411.5 hold -38.4 ps, ... 154 slew
    eco: scan_shift: after hold repair: slow setup 74.7 hold 20.7 ps, fast setup 411.5 hold 10.0 ps
    eco: scan_shift: 423 new, 0 resized and 0 moved cells
    eco: func: before: slow setup -82.2 hold -43.7 ps, fast setup 90.5 hold -13.7 ps, setup TNS -14014 ps, hold TNS -383 ps
    eco: func: 19 clock leaves split
    eco: func: after design rule repair: slow setup -242.8 hold -43.7 ps, ... 30 slew
    eco: func: after setup repair: slow setup -19.6 hold -43.7 ps, setup TNS -473 ps
    eco: func: after hold repair: slow setup -19.5 hold 11.2 ps, fast setup 99.5 hold 5.6 ps, hold TNS 0 ps
    eco: func: 2986 new, 233 resized and 0 moved cells
    eco: func: 6154 nets touched, wires of 0 removed

Detailed routing then kept the wires of the untouched nets and stood at
956,841 violations 30% and 40% through its first pass, after 40 minutes.
It was stopped there. The touched nets had no wires left to remove, so the
incremental global route had already taken them off. Keeping the other
wires does not serve on this design, as on ``c1``, and commit eb81b87 puts
back the whole route from the updated guides, which on ``e1`` routed clean.

What this run shows and leaves open:

- The functional setup slack before the functional round was -82.2 ps,
  against -31.1 ps at sign-off on ``t1``. The 423 hold cells of the scan
  shift round, now on the fill and writeback inputs too, come before it,
  and their nets are estimated from Steiner trees, so the two causes were
  not told apart.
- Design rule repair and the 19 clock leaf splits together took setup to
  -242.8 ps, and setup repair brought it back to -19.6 ps. Which of the
  two did the damage was not read. The split bound is now 65 ps at the slow
  corner (commit 88c5fac), against 55 ps here.
- Hold after the functional round's repair was 11.2 ps at the slow corner
  and 5.6 ps at the fast one, with setup at -19.5 ps. No routed result was
  reached, so none of it is judged by sign-off.
