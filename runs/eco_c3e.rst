ECO stage on c3's routed database, run c3e
==========================================

Run ``c3e`` is the ECO stage (``make eco FLOW_VARIANT=c3e`` and ``make
eco-finish``, flow/eco.tcl of commit eb81b87 with the settings of 88c5fac)
on a copy of run ``c3``'s routed database (``5_2_route.odb``). The scan
shift round ran on 6 threads; the first functional round was stopped in
detailed routing, so that the sign-off of ``c3`` beside it kept its memory,
and the functional round then ran again on 10 threads from the scan shift
round's database, with the same edits.

The stage's own lines (the flow's two corners, both loaded, parasitics that
OpenRCX extracts from the routing and Steiner estimates for new nets)::

    eco: scan_shift: before: slow setup 88.3 hold -62.6 ps, fast setup 397.6 hold -46.0 ps, hold TNS -3783 ps
    eco: scan_shift: after hold repair: slow setup 88.3 hold 17.9 ps, fast setup 397.6 hold 10.0 ps
    eco: scan_shift: 310 new, 0 resized and 0 moved cells
    eco: func: 622 nets without wires estimated
    eco: func: before: slow setup -101.7 hold -54.8 ps, fast setup 105.7 hold -39.3 ps, setup TNS -4376 ps, hold TNS -3030 ps
    eco: func: 3 scan ports buffered with BUFx2_ASAP7_75t_SL
    eco: func: port registers before: 1978 port registers, 0 over 46.85 ps, worst -29.9 ps from the mean 413.1 ps
    eco: func: clock leaf clkleaf_190_clk: 79.1 ps of slew, 5 of 10 sinks moved to eco_clock_split_0
    eco: func: after design rule repair: slow setup -101.7 hold -54.8 ps, fast setup 92.5 hold -39.3 ps
    eco: func: after setup repair: slow setup -0.0 hold -54.8 ps, fast setup 121.6 hold -39.3 ps
    eco: func: after hold repair: slow setup -0.0 hold 10.3 ps, fast setup 121.6 hold -0.2 ps, hold TNS -0 ps
    eco: func: 2671 new, 146 resized and 0 moved cells
    eco: func: wires of 72043 nets removed
    eco: func: routed (4793 s)
    eco: func: after routing: slow setup -88.1 hold 8.4 ps, fast setup 96.9 hold 1.0 ps, setup TNS -3309 ps, hold TNS 0 ps, 24 slew, 0 capacitance misses

The functional round's detailed routing of the whole design from the
updated guides took eight passes to 0 violations (stubborn tiles in the
last), and the round 80 minutes in all.

Result
------

The stage closes hold in its own reading (8.4 ps at the slow corner and 1.0
ps at the fast one, against -30.9 ps and -24.5 ps at sign-off on ``c3``),
but setup after routing is -88.1 ps, against 0.0 ps before routing and
-25.3 ps at sign-off on ``c3``. As on ``e1`` (-167.8 ps after routing from
0.0 ps), the repairs are judged on Steiner estimates for 2,671 new cells and
the nets the scan shift round changed, and the route of the whole design
gives them other wires. It is rejected: ``make final`` stays without it,
and ``make eco-finish`` was stopped, so ``c3e`` has no final database and
sign-off did not judge it.

What this run leaves open:

- Which paths lose the 88 ps was not read. The functional round's reading
  before its edits, -101.7 ps, already came after the scan shift round's 310
  hold cells on the fill and writeback inputs (their nets estimated), so
  those cells are the first suspect.
- The stage needs its edits judged on routed wires before it routes the
  whole design, or a route that keeps the untouched wires; neither works
  yet on this design (runs/eco_t1e.rst).
