ECO stage with a clean route, run c6
====================================

Run ``c6`` is run ``c5``'s clone brought to commit f021be1 and built with
``make signoff LLC_ECO=1 FLOW_CORES=12 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record``. The stages from synthesis to detailed routing are
``c4``'s: no input of theirs changed after dd8aaff, and make found each of
them up to date (``make -n`` listed only the ECO sessions and the final
stage). The ECO stage (flow/eco.tcl, flow/eco_setup.tcl) ran on ``c4``'s
routed database on 12 threads, followed by the final stage, the whole
sign-off and the own checks. ``LLC_ECO`` is 1 by default from the commit
that records this run.

.. image:: route_c6.png
   :width: 320

Why c5's route failed
---------------------

The router of ``c5``'s ECO session ended with 0 violations, yet sign-off's
``routing`` found 30,892 M2 min area misses and 7,888 corner spacing misses,
and ``drc`` and ``lvs`` failed. Sign-off's routing report carries the
cause in a note, ``no wire has a patch: extract_parasitics drops them, so
write the database and the DEF before it``: the DEF it exported from
``c5``'s final database had no ``RECT`` patch on any wire. The functional
session had extracted the new routes (for its own timing reading) before
writing its database, and the extraction had dropped the router's min area
patches from every wire. The flow's own stages write the database before
the final report extracts it, which is why ``c4`` was clean.

A probe that ran the router's checker straight on the databases
(``drt::check_drc`` on a 30 um box) did not separate the two: it counted 36
markers on ``c4``'s clean routed database and 44,837 on ``c5``'s, many of
them shorts that the DEF does not hold. Sign-off reads the wires from the
DEF, since the database's shape iterator leaves out patches; only its
reading counts.

Changes in this run
-------------------

Commits 3bd2f15 and f021be1:

- The functional session writes its database after routing and filler
  placement, and only then extracts the routes for its reading and for the
  threshold voltage session.
- A delay cell whose loads see more than 250 ps of slew at either corner
  gets a BUFx4 beside it that drives its loads (``LLC_ECO_DELAY_SLEW``,
  ``LLC_ECO_DELAY_BUFFER``), and every delay cell is then held
  (``set_dont_touch``) through the design rule repair. On ``c5`` that
  repair had resized the hold delay cells of 16 fill input nets into BUFx2
  to mend their slew, and those inputs then missed scan shift hold by up to
  24.8 ps. The delay cells are held again through the last setup repair.
- The scan shift needs are read against 10 ps (5 on ``c5``), and each scan
  shift delay cell must leave 12 ps of functional setup through its pin
  (``LLC_ECO_SHIFT_SETUP_MARGIN``; 5 on ``c5``, where ``req_valid`` into
  ``u_req_port.req_ready``, at +5.0 ps in the session, read -10.8 ps in
  scan_capture at sign-off).

A first try at 3bd2f15 held the delay cells through the setup repair as
well and left the buffering to the design rule repair. It was stopped after
its edits, 13 minutes in: the repair's 27 buffers went near the loads, so
the weak delay cells still drove the long wires and 26 slew misses stayed,
and setup stayed at -9.0 ps at SS (+0.8 ps on ``c5`` with the cells free).

The ECO stage
-------------

The scan shift session wrote 600 needs (463 start and end pairs) under
10 ps. The functional session's own lines (the flow's two corners loaded
at once; new nets estimated from Steiner trees)::

    before: slow setup -19.9 hold 4.8, fast setup 116.3 hold -14.4, setup TNS -457, hold TNS -54 ps, 32 slew
    threshold voltage rounds: 252, 12, 10 and 4 cells swapped to SLVT (SLVT 5.4% of the cells)
    after the threshold voltage swaps: slow setup -9.0, setup TNS -24 ps, 32 slew
    35 delay cells buffered (worst before 377.0 ps of slew, after under 48 ps)
    after design rule repair: slow setup -9.0, 0 slew misses
    after setup repair: slow setup 0.8 hold 2.5, fast hold -14.4
    12 clock gates upsized (worst register clock slew on a leaf before: 99.7 ps at SS)
    scan shift hold: 412 delay cells (207 short of their need), 50 needs without a place
    after the scan shift hold cells: slow setup 5.0 hold 2.4, fast setup 122.8 hold -14.4
    after hold repair (1,511 hold buffers): slow setup 5.0 hold 16.5, fast setup 122.8 hold 10.0
    1959 new, 20 resized, 0 moved and 290 threshold voltage swapped cells; 3958 nets touched

Detailed routing of the whole design took 60 minutes on 12 threads, 7
passes to 0 violations, 36.6 GB at its peak; the session took 89 minutes.
Its reading on its own extraction, and the threshold voltage session after
it::

    after routing: slow setup -40.8 hold 16.1, fast setup 110.3 hold 7.3, setup TNS -373 ps, hold TNS 0, 0 slew
    eco: setup: round 1, 59 cells swapped one flavour faster: slow setup -20.4 hold 16.1, 5 setup misses at SS
    eco: setup: round 2, 0 cells swapped one flavour faster

As on ``c5``, the flow's extraction reads these paths slower than
sign-off's does (-20.4 ps here against -3.1 ps at sign-off).

Sign-off
--------

``make signoff`` ended::

    SIGNOFF FAIL llc_bank (not signed off): 25 passed; failed: clocks, electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels

- ``routing`` (6 of 6), ``drc`` (3 of 3) and ``lvs`` (7 of 7) pass, where
  ``c5`` failed all three.
- ``clocks`` (38 of 39) and ``electrical`` (37 of 38) fail only because
  the pending rows written for ``c4`` had nothing left under them. Every
  clock item (register clock slew at TT, port registers at every mode and
  corner) and every slew, capacitance and fanout item passes. Those rows
  are removed.
- ``record`` wrote 16 figures to runs/signoff.csv (``--record``) and
  compared none; its only failing item was ``c4``'s pending row, which is
  removed. The renewed record is committed, since ``make signoff`` now
  builds this flow.
- ``slack``, 84 of 90 items pass:

  - setup -3.1 ps in func and mbist at SS (1 endpoint, ``req_valid`` into
    ``u_req_port.req_ready`` through its two scan shift delay cells) and
    -11.6 ps in scan_capture at SS (3: that path, and ``rsp_ready`` into
    ``u_rsp_port.credits`` at -4.8 and -3.4 ps);
  - hold passes at every corner in func, scan_capture and mbist (worst
    +7.3 ps at FF);
  - scan shift hold -11.1 ps at SS (2 endpoints), -12.6 ps at TT (8) and
    -20.6 ps at FF (100). The worst are ``scan_in[0]`` and ``scan_in[3]``
    into the first flops of their chains, which functional mode does not
    time, so the functional session finds no path for them. At FF, 68 are
    ``req_data`` into ``u_req_port.capture_data`` (worst -11.9 ps), 13
    ``req_addr``, 6 ``fill_data`` and 4 ``rsp_ready``, whose delay cells
    stopped at the 12 ps of functional setup they must leave.
- Every other check passes: size, placement, structure, grid, design,
  bench (17 of 17), crossings, equiv (6 of 6), coverage, parasitics,
  corners, macros, gatesim (24 of 24), power, ir, constrained, exceptions,
  sdc, mutants, rtl, goals, faults.

The own checks, run by ``make signoff`` after the sign-off, on the same
final database: the floorplan and scan targets pass (placed utilization
54.8%, SLVT 4,941 of 77,010 cells, 6.4%), the scan shift simulation and its
variants pass and their bad cases fail, the four-state reset simulation
passes (13 control outputs known for 240 cycles), and the routing and
clock report bad cases fail as they should. The clock report fails on the
SRAM lead only; every port register, clock slew and scope item passes::

    mode        corner   clock  registers  min ps  max ps  mean ps  skew ps  slew ps  port regs  port worst ps  sram lead ps
    func        slow     clk        12848   343.3   435.2    391.9     91.9     65.8       1986           28.1  39.3 to 61.0
    func        typical  clk        12848   257.4   328.8    292.9     71.5     47.5       1986           29.2  33.4 to 47.9
    func        fast     clk        12848   209.5   273.7    238.1     64.2     38.7       1986           30.8  29.3 to 41.9
    scan_shift  slow     tck        12979   197.0   872.1    780.2    675.1     65.8       2092         -582.5  36.2 to 57.9

The scan shift row shows the test clock's path: 780.2 ps of mean insertion
at SS against 391.9 ps for clk in func.

After the commit that removed those rows and renewed the record, ``signoff
run signoff/llc_bank.toml -j 8 -D variant=base --only
clocks,electrical,record,slack`` on the same final database ended::

    SIGNOFF PARTIAL llc_bank (not signed off): 3 passed; open: slack; not run: (the other checks)

with ``clocks`` 38 of 38, ``electrical`` 37 of 37 and ``record`` 4 of 4
passing and ``slack`` open under its pending row. A whole ``make signoff``
with the new pending file and record was not run.

Figures against c4 and c5
-------------------------

============================  ===========================  ============================  ===========================
figure                        ``c4`` (release 1.0)         ``c5``                        ``c6``
============================  ===========================  ============================  ===========================
setup, worst of every mode    -22.3 ps scan_capture        -10.8 ps scan_capture         -11.6 ps scan_capture
setup, func                   -17.7 ps (42 endpoints)      -2.9 ps (1)                   -3.1 ps (1)
hold, func/capture/mbist      -14.4 ps FF (22)             passes                        passes (+7.3 ps)
hold, scan shift              -38.3 SS, -28.8 FF (241)     -22.1 SS, -24.8 FF (89)       -11.1 SS, -20.6 FF (100)
slew, capacitance, fanout     32 slew pins                 pass                          pass
routing, drc, lvs             pass                         fail                          pass
cells                         75,051 placed                76,986                        77,010
============================  ===========================  ============================  ===========================

Open after this run
-------------------

- ``req_valid`` into ``u_req_port.req_ready`` carries two scan shift delay
  cells, one before and one after its port buffer, each placed for a
  different shift need; the path misses setup by 3.1 ps in func and 11.6 ps
  in scan_capture.
- The ``scan_in`` paths into the first chain flops get no delay cell, since
  the functional session sees no path there. A cell right at those SI pins
  would cost no functional timing.
- The mesh input capture paths need setup in func and hold in shift. The
  gap comes from tck's longer path to the core registers (about 780 ps at
  SS against 390 for clk, read on ``c4``). Ten delay buffers that the tree
  builder put on tck's root to balance the TAP registers make up about
  230 ps of it; by the 5% derates, early and late, that is about 23 ps of
  the hold gap, an estimate that no run has measured. A shorter test clock
  path is a change to the tree, not to the ECO.
- ``make views -j3`` then rebuilt the hand-off views from this run's final
  database in 10 minutes and passed its own view checks (exit 0). The
  integration notes still give ``c4``'s timing model comparison; this
  run's is in ``build/flow/views/base/model_comparison.rst`` and was not
  read into the notes. No release run (``signoff run --release``) was made.
