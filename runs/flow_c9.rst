A setup margin in the threshold voltage session, run c9
=======================================================

Run ``c9`` is run ``c8``'s clone brought to commit 317b076 and built with
``make signoff FLOW_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``.
Commit 317b076 changes only flow/eco_setup.tcl and its two settings in
flow/flow.mk, so ``make -n final`` listed the threshold voltage session
and the final stage alone, and every earlier stage is ``c8``'s, built at
cf45717 in the same clone (runs/flow_c8.rst).

Cause
-----

On ``c8`` the worst setup path at sign-off was
``u_mbist.load_retire_line[1]`` into ``u_mbist.data_new``, at +0.03 ps in
func, scan_capture and mbist at SS, through eleven RVT gates. The threshold
voltage session had swapped only paths under zero in its own reading, and
it read this one above zero, as sign-off reads some paths a few ps worse
than the session does.

Change
------

The session (flow/eco_setup.tcl) now works to a margin,
``LLC_ECO_VT_MARGIN`` = 10 ps at SS. Every cell of a path under zero, and
of a register to register path under the margin, is swapped one flavour
faster, as before. On a path under the margin that starts at an input port
or ends at a macro or an output port, whose hold needs are the tight ones,
a cell is swapped only if the worst hold path through it keeps
``LLC_ECO_VT_HOLD_GUARD`` = 30 ps at FF in the session's functional
reading; the other modes' hold is left to sign-off. The cells are
collected before the hold searches, since a new search frees the paths
found before it (the first probe of this form crashed in
``PathExpanded::expand``).

The session's own lines::

    eco: setup: before: slow setup -17.6 hold 15.7, fast setup 114.0 hold 6.0, 7 setup misses at SS
    eco: setup: round 1: 68 paths under 10 ps, 7 of them under zero, 46 with the hold guard
    eco: setup: round 4: 6 paths under 10 ps, 2 of them under zero, 3 with the hold guard
    eco: setup: 146 swaps in all

Sixteen cells were kept for hold, at 15.1 to 29.0 ps of hold at FF. The
final database is the one that the second probe on a copy of ``c8``'s build
folder wrote (the same MD5 sum of 5_3_fillcell.odb).

Sign-off
--------

``make signoff`` ended::

    PASS  slack        90 of 90 items passed, 640 s
    PASS  clocks       38 of 38 items passed, 1764 s
    PASS  lock         2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off took 29 minutes on 12 cores. ``--record`` renewed
``runs/signoff.csv``: of its figures only the worst setup slack (3.2e-05
to 0.000482 ns) and the power (48.9196 to 48.9216 mW) changed.

Worst paths at SS from sign-off's reports, and hold at FF:

==============  ==========  ==========  ========================================================
mode            ``c8``      ``c9``      worst setup path in ``c9``
==============  ==========  ==========  ========================================================
func            +0.03 ps    +5.9 ps     ``u_req_port.capture_addr[12]`` into ``u_tag_sram_3``
scan_capture    +0.03 ps    +0.48 ps    ``rsp_ready`` into ``u_rsp_port.credits[2]``
mbist           +0.03 ps    +7.9 ps     ``u_tag_lookup.entry[161]`` into ``u_scrubber.correct_state[0]``
hold, func FF   +6.0 ps     +6.0 ps
hold, shift FF  +3.0 ps     +3.0 ps     ``req_data[6]`` into ``u_req_port.capture_data[6]``
==============  ==========  ==========  ========================================================

The own checks, four at a time, gave ``c8``'s verdicts: the floorplan and
scan targets pass (SLVT 4,794 of 76,936 cells, 6.2%, against 4,750 on
``c8``), the scan shift simulations and the four-state reset simulation
pass and their bad cases fail, and the clock report fails on the SRAM
clock lead alone, with ``c8``'s table, since no clock cell changed. ``make
signoff`` took 45 minutes in all and ended with ``Error 1`` for that
reason.

What limits the scan capture path
---------------------------------

The ``rsp_ready`` path into ``u_rsp_port.credits[2]`` is all SLVT already
(an input buffer and nine cells). Its capture register's clock arrives
52 ps before that of the register from which the input budget is
measured, and in scan_capture the clock also passes the capture gate and
the test clock mux on both sides of the path; an input port's path gets no
reconvergence credit, so the late and early derates on those two cells take
7.6 ps more than in func, where the same path reads +9.1 ps. A later clock
on that register, or the credit count retimed in the RTL, would close it;
neither was done here.

Views and continuous integration
--------------------------------

``make -j3 views VIEWS_RUN=c9`` rebuilt the hand-off views from this run's
final database in 8 minutes and passed its own view checks; its timing
model comparison and mean clock arrival tables equal ``c8``'s (and ``c7``'s
in the integration notes) figure for figure. A local ``.ci/run`` of commit
a936189 in a fresh clone with an empty HOME passed in 1,367 s, beside the
release run below on 8 cores.

Release run
-----------

``signoff run signoff/llc_bank.toml -j 8 -D variant=base --release`` in
the same clone at commit a936189 (this record's first commit, with the
renewed ``runs/signoff.csv``) took 45 minutes beside the CI run and the
views, and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        90 of 90 items passed, 699 s
    PASS  clocks       38 of 38 items passed, 2687 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS llc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Commit a936189 is tagged ``v1.2`` (release 1.2).
