Every stage from a fresh clone at the current commit, run c8
============================================================

Run ``c8`` is a fresh clone of commit cf45717, on a new machine of the same
kind (15 cores, 47 GB) with an empty build folder, built with::

    make cts FLOW_CORES=8
    make signoff FLOW_CORES=12 SIGNOFF_CORES=12

The thread counts are those of run ``c4`` (8 threads from synthesis to the
clock tree, 12 from global routing on) and of ``c7``'s ECO stage (12). The
clone lies beside the locked limits, so sign-off's ``lock`` check ran as
well. No stage was reused from an earlier run: this is the first run since
``c4`` in which every stage, the ECO stage included, was built in one clone
at one commit.

Result
------

``make signoff`` ended::

    PASS  slack        90 of 90 items passed, 379 s
    PASS  clocks       38 of 38 items passed, 1586 s
    PASS  drc          3 of 3 items passed, 1418 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS llc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``record`` compared the run's 18 figures with ``runs/signoff.csv``, which
holds run ``c7``'s, and found every one equal: worst setup +0.03 ps
(``setup_slack_ns=3.2e-05``), worst hold +2.97 ps, 48.92 mW, 70,011 cells
at synthesis, 78,253 um2 of die, 688,160 um of wire.

The own checks then ran four at a time and gave the verdicts of ``c7``:
the floorplan and scan targets pass, the scan shift simulation and its
variants pass and their bad cases fail, the four-state reset simulation
passes (13 control outputs known for 240 cycles), the routing layer check
fails on its bad case, and the clock report fails on the SRAM clock lead
alone. The target therefore ended with ``Error 1``. The clock report's
table is ``c7``'s to the tenth of a picosecond::

    mode        corner   clock  registers  min ps  max ps  mean ps  skew ps  slew ps  port regs  port worst ps  sram lead ps
    func        slow     clk        12848   344.7   431.8    392.6     87.1     63.5       1986           27.0  39.5 to 60.7
    func        typical  clk        12848   258.8   329.6    293.3     70.8     46.2       1986           29.4  32.9 to 48.0
    func        fast     clk        12848   210.7   274.3    238.4     63.5     37.7       1986           31.0  28.9 to 42.3
    scan_shift  slow     tck        12979   200.7   585.5    540.6    384.7     63.5       2092         -339.2  37.2 to 58.4

The layout picture of the final database, drawn by
scripts/layout_picture.tcl as for ``c7``, is byte for byte the file
runs/route_c7.png (the same MD5 sum), so it is not committed again.

Stage figures against c4 and c7
-------------------------------

Every figure that the hooks print matched ``c4`` (runs/flow_c4.rst) up to
detailed routing, and ``c7`` (runs/flow_c7.rst) in the ECO stage:

- placement repair: setup -52.0 ps before, -2.3 ps after;
- clock tree: the 23 compare stage tag registers at 404.7 ps before their
  early leaves and 364.5 ps after; 147 hold buffers;
- global routing: -47.5 ps and -2.86 ns before the repair, 312 hold buffers,
  -30.2 ps, -0.75 ns and -12.7 ps of hold after the whole route again;
- detailed routing: 0 violations;
- ECO scan shift session: hold -47.2 ps at SS and -33.2 ps at FF on the
  routed extraction, -16.9 and -14.4 ps with tck's delay chain taken out,
  1,853 needs and two scan input cells;
- ECO functional session: 1,895 new, 20 resized and 290 threshold voltage
  swapped cells, 3,841 nets touched; after routing slow setup -17.6 ps,
  fast hold +6.0 ps;
- threshold voltage session: 7 swaps, -4.8 ps at SS in its own reading.

Times on this machine
---------------------

==================================  ==========  =====================
stage                               threads     time
==================================  ==========  =====================
synthesis                           8           3 min
floorplan                           8           1 min
placement                           8           9 min
clock tree                          8           9 min
global routing with hold repair     12          16 min
detailed routing                    12          34 min (36.2 GB peak)
ECO stage                           12          52 min (its route 40)
final stage and GDS                 12          5 min
sign-off, every check               12 cores    28 min (1,649 s)
own checks, four at a time          --          8 min
==================================  ==========  =====================

From synthesis to GDS the flow took 2 h 10 min, against 2 h 25 min of
stage time plus 78 minutes of ECO stage for ``c4`` and ``c7`` on the
machine before; ``make signoff`` took 143 minutes in all. A local
``.ci/run`` of the same commit in a second fresh clone, with an empty
HOME, passed in 837 s (``test: function checks passed, flow passed``).

``make -j3 views VIEWS_RUN=c8`` then rebuilt the hand-off views from this
run's final database.

Release run
-----------

After the commit of this record (abf8ffb, which changes no stage's input),
``signoff run signoff/llc_bank.toml -j 10 -D variant=base --release`` in
the same clone took 29 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS llc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Probes: a setup margin for the threshold voltage session
--------------------------------------------------------

The worst setup path at sign-off, ``u_mbist.load_retire_line[1]`` into
``u_mbist.data_new`` (+0.03 ps in func, scan_capture and mbist at SS),
runs through eleven RVT gates that the threshold voltage session did not
swap, since it did not read that path below zero. Two probes in a copy of
this run's build folder (variant ``c8v``) let the session swap the cells
of paths under 10 ps as well, and ``signoff run --only slack,electrical``
judged each final database; both checks passed both times, with the worst
hold unchanged at +2.97 ps (scan shift, FF).

- Register to register paths only (paths from input ports and into macros
  or output ports stayed at zero): 75 swaps in place of 7. The worst setup
  was +0.48 ps, and the paths behind it ``rsp_ready`` into
  ``u_rsp_port.credits[2]`` in scan_capture (+0.5 ps) and two paths into
  ``u_tag_sram_3``'s inputs (+1.3 and +1.5 ps).
- Every path under 10 ps, a cell on a port or macro path being swapped only
  if the worst hold path through it kept 30 ps at FF in the session's
  functional reading (16 cells were kept): 146 swaps. Sign-off's worst
  setup was then +5.9 ps in func (``u_req_port.capture_addr[12]`` into
  ``u_tag_sram_3``), +7.9 ps in mbist, and +0.48 ps in scan_capture on the
  same ``rsp_ready`` path, whose cells are all SLVT already: its capture
  register's clock arrives 52 ps before that of the register that the
  input budget is measured from, and in scan_capture the clock also passes
  the capture gate and the test clock mux on both sides of the path, where
  an input port's path gets no reconvergence credit, so the late and early
  derates on those two cells take 7.6 ps more than in func (+9.1 ps).

The second form is commit 317b076, and run ``c9`` builds it.

Open after this run
-------------------

- The SRAM clock lead stays outside its band at SS, under its pending row.
- The worst setup slack is +0.03 ps; the probes above take func to +5.9 ps
  but leave scan_capture at +0.48 ps on an all-SLVT input port path.
- The delay chain is still taken off tck's root by the ECO stage, not by
  the clock tree stage.
