Port register branches to sign-off, run r6
==========================================

Run ``r6`` is a fresh clone of commit 7243343 (the RTL of fefd5ab, the flow
of run ``r5``'s port sessions) on an empty build folder of a new machine:
the machine of run ``r5`` was replaced during its functional port session.
It was built with the thread counts of runs ``r4`` and ``r5``::

    make cts FLOW_CORES=8
    (ORFS) .../5_1_grt.odb NUM_CORES=8
    make route FLOW_CORES=12
    make .../5_2_eco_vt.odb FLOW_CORES=14
    make signoff FLOW_CORES=12 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record

and, after the port session stopped (below), at commits 0ae4fba and then
f3c6111::

    make signoff FLOW_CORES=14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record
    make views -j3

The commit that lands this record changes only comments in
flow/eco_port_tune.tcl and flow/flow.mk after f3c6111.

The stages agree with run ``r5``
--------------------------------

- synthesis: 73,652 cells (``synth_stat.txt``); the clock tree: core
  register arrivals 355.3 to 450.5 ps, mean 421.3 ps; synthesis to the
  clock tree took 29 minutes;
- global routing (32 minutes on 8 threads): -54.4 ps, -2.98 ns and -16.7
  ps of hold after the hold repair;
- detailed routing: 0 violations, 43 minutes on 12 threads (35.9 GB at its
  peak).
- the ECO stage: scan shift session 2 minutes; functional session 45
  minutes (routing the whole design again, 0 violations), after routing
  slow setup -13.2 ps, hold +21.4 ps at SS and +1.4 ps at FF; the
  threshold voltage session swapped 109 cells.

The port sessions
-----------------

Both port sessions repeated run ``r5``'s, figure for figure
(``5_3_eco_ports_func.log``). The branch below ``clktrunk_1_0_1`` kept
the HB3xp67 chain, with the group's worst register at +11.3, -10.1 and
-12.5 ps of the mean at SS, TT and FF, and 130 hold paths from the moved
registers took delay cells. After the branch the session read the worst
port register at +35.4, +37.2 and +38.1 ps (``u_rsp_port.credits[3]``).
212 new cells and 356 edited nets gave 4,486 nets to route again.

The first try of the port routing stopped
-----------------------------------------

The session removed the wires of those 4,486 nets (every net of a cell
within 2 um of a new one) and routed them again with the rest kept. The
router's passes read 4,219 and then 273 violations, as on ``r5``, and its
third pass stopped::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 10% with 273 violations.
    [ERROR DRT-1231] Pin u_access_pipe.claim_ack_id\[7\]$_SDFF_PN0_/D does not have access point
    Error: eco_ports.tcl, 1174 DRT-1231

The router computes pin access only for the pins of unrouted nets, and a
pass that rips up a kept net near a violation finds none on its pins. The
ECO stage's routing met the same error on run ``c4``'s database and has
routed the whole design again since. Commit 0ae4fba makes the port session
do the same: it removes every wire and routes the whole design from the
guides. The scan shift port session, which that commit does not change,
was kept (its needs file was touched so that make did not run it again).
The thread count from here on is 14 (``make signoff FLOW_CORES=14
SIGNOFF_CORES=14 SIGNOFF_ARGS=--record``).

The whole design routed again
-----------------------------

The second try repeated the session's edits figure for figure and removed
the wires of all 83,849 nets. The router took 43 minutes on 14 threads
(39.2 GB at its peak) to 0 violations. The session's reading after
routing::

    after routing: slow setup 6.3 hold -22.9, fast setup 130.9 hold -4.0, typ setup 89.5 hold -10.0
    port registers after routing at SS, TT and FF: SS mean 400.5 worst +61.4
      (u_wb_unit.hold_beat[347]), TT mean 299.4 worst +45.0, FF mean 243.2 worst +36.6

The branch's group came out 50.1, 55.1 and 49.1 ps later at SS, TT and FF
than the session's estimate of the same chain (+11.3, -10.1 and -12.5
ps). The branch nets are clock nets on M4 to M6 (42.5 um from the head,
113.0 um from the tail to its 22 clock cells), so a change of that size
alike at every corner points to wire delay that the estimate of the new
nets left out; its cause was not found. The late group took hold from the
scan inputs of its registers, fed straight from flops clocked early
(``u_scrubber.correct_beat[58]`` into ``u_miss_unit.fill_beat[58]``: clock
354.5 ps at launch against 453.9 ps at capture, -22.9 ps at SS).

The flavour session of commit 7243343 set only the chain's delay cell and
read no setting within the bounds (HB3xp67 in SLVT: +49.2 ps at SS), so it
kept the branch as routed. A ``make final`` and a sign-off were started on
that database and stopped once the next commit's trial had read better.

The flavour session of commit f3c6111
-------------------------------------

Commit f3c6111 lets the flavour session set the head and tail buffers with
the delay cells, measure hold into the branch's registers at every corner,
keep the setting with every port register nearest the mean when none meets
every bound, and then mend each hold path under 5 ps by taking its
endpoint's driver one flavour slower where setup through that driver at SS
keeps 5 ps. No cell moves, so every wire stays. Its trial on the routed
port database:

=========================  =======  =======  =======  ===========  ==============
branch cells               SS       TT       FF       all within   hold into
=========================  =======  =======  =======  ===========  ==============
as routed (L L L)          +61.4    +45.0    +36.6    61.4         -22.9
SL SL SL (kept)            +35.4    +29.8    +28.1    35.4         -3.8
L SL SL                    +40.5    +32.9    +29.6    40.5         -3.8
L L SL                     +52.5    +40.1    +34.1    52.5         -13.8
=========================  =======  =======  =======  ===========  ==============

Eight flops went from LVT to RVT (for example ``u_scrubber.correct_beat[58]``,
hold into ``u_miss_unit.fill_beat[58]`` from +3.8 to +14.4 ps), after which
the session read hold +11.9 ps at SS, +12.2 ps at TT and +4.5 ps at FF, and
every port register within 35.4 ps of the mean. Its worst slow setup,
-3.9 ps, is on ``rsp_ready`` into ``u_rsp_port.credits[2]``, the input
path whose clock pins the port session moved for scan shift hold; the
port session read +6.3 ps there on the same database and extraction, and
the difference was not traced.

Final stage and sign-off
------------------------

The flavour session of f3c6111 repeated its trial figure for figure, and
the final stage took 11 minutes. ``make signoff FLOW_CORES=14
SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` then ran the sign-off in 36
minutes::

    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and renewed runs/signoff.csv. Against run ``r3``'s sign-off of the same
RTL:

==================================  ======================  ======================
figure                              ``r3`` (FAIL)           ``r6`` (PASS)
==================================  ======================  ======================
``clk`` port registers, SS          37.8 ps                 32.8 ps
``clk`` port registers, TT          46.56 ps                28.1 ps
``clk`` port registers, FF          53.5 ps (112 over)      27.3 ps
setup, worst (func SS)              +7.4 ps                 +6.7 ps
hold, worst                         +1.4 ps (func FF)       +1.2 ps (scan shift FF)
func hold at FF                     +1.4 ps                 +4.5 ps
power at TT (workload window)       52.4 mW                 52.5 mW
IR drop VDD / VSS                   1.41% / 2.12%           1.41% / 2.12%
placed cells                        82,784                  82,991
==================================  ======================  ======================

The own checks after it passed except the clock report, which fails on
the SRAM clock lead alone, the row of signoff/pending: data and spare
macros 46.1 to 65.5 ps at SS and 32.7 to 46.2 ps at FF, tag macros -37.7
to +6.2 ps at SS. The same report reads the ``clk`` port registers within
35.4 ps at SS, 30.1 ps at TT and 29.9 ps at FF, register clock slew 46.1
ps at TT, and ``scan_en`` in scan shift at +383.0 ps of setup to the shift
gate flops (SS) and +130.5 ps of hold at the scan enable pins (FF).
``make views -j3`` wrote the hand-off views in 9 minutes beside the
sign-off, and doc/run_figures.rst was generated from this run
(scripts/doc_figures.py). The layout picture is runs/route_r6.png.

Not done: the cause of the branch's 50 ps between estimate and routing
was not found, and the port session's +6.3 ps against the flavour
session's -3.9 ps of slow setup at ``u_rsp_port.credits[2]`` on the same
database was not traced (sign-off read that path as met).
