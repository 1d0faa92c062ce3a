Port register branches in a layout, run r5
==========================================

Run ``r5`` is a fresh clone of commit 7815514 (the RTL of fefd5ab, the
flow of run ``r4`` with the port register branch step of commits 6700c5b,
c3699b3 and 7815514) on an empty build folder of a new machine: the
machine of run ``r4`` was shut down before its port sessions ran. It was
built with::

    make cts FLOW_CORES=8
    (ORFS) .../5_1_grt.odb NUM_CORES=8
    make route FLOW_CORES=12
    make .../5_2_eco_vt.odb FLOW_CORES=14
    make signoff FLOW_CORES=12 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record

the thread counts of run ``r4``.

The stages agree with runs ``r2`` and ``r4``
--------------------------------------------

- synthesis: 73,652 cells (``synth_stat.txt``);
- the clock tree: core register arrivals 355.3 to 450.5 ps, mean 421.3 ps;
  synthesis to the clock tree took 34 minutes;
- global routing (33 min 45 s on 8 threads): -54.4 ps, -2.98 ns and -16.7
  ps of hold after the hold repair, -68.3 ps, -4.30 ns and -16.0 ps after
  the whole route again;
- detailed routing: 0 violations, 48 min 40 s on 12 threads (36.7 GB at
  its peak).

- the ECO stage: its scan shift session took 9 minutes; the functional
  session (51 minutes, 41 of them in routing the whole design again on 14
  threads, 0 violations) read slow setup -56.4 ps and fast hold -8.4 ps
  before its edits, made 2,680 new, 19 resized and 331 threshold voltage
  swapped cells, and read -13.2 ps, +21.4 ps (SS) and +1.4 ps (FF) after
  routing; the threshold voltage session (2 minutes) swapped 109 cells and
  read slow setup +8.7 ps.

The port sessions
-----------------

The scan shift session wrote the same 8 needs at 7 endpoints as on ``r3``
(``5_3_eco_port_needs.txt``: ``req_data[112]`` at -10.77 ps at SS,
``rsp_ready`` into ``u_rsp_port.credits[2]`` at -17.65 ps at FF, and the
rest).

The functional session (``5_3_eco_ports_func.log``), with the production
target of 42 ps:

- ``scan_en`` took its input buffer (4 loads).
- Step 2, the flavour swaps, took 27 clock cells one flavour faster and
  swapped one back, as on ``r3``: the worst port register went from +71.4
  to +41.6 ps of the mean at SS, but lay at +51.4 ps at TT and +59.2 ps at
  FF (``u_miss_unit.fill_beat[382]``), and 334 port registers were over 42
  ps at some corner.
- Step 2b formed one group, the 22 clock cells below ``clktrunk_1_0_1``
  (351 clocked cells, 334 of them port registers). The chains read (ps
  from the mean, the group's worst register at SS, TT and FF; "all
  within", the worst of all 1,987 port registers; setup into the group at
  SS before and after data path cells one flavour faster):

  ==========================  =======  =======  =======  ===========  ==================
  chain                       SS       TT       FF       all within   setup into (SS)
  ==========================  =======  =======  =======  ===========  ==================
  as it stands                +41.6    +51.4    +59.2    59.2         +14.0
  no delay cell               -72.4    -56.7    -48.0    72.4         -74.6
  HB1xp67                     -31.0    -28.1    -26.6    38.5         -41.4, -17.2
  HB2xp67                     -19.2    -19.6    -20.0    38.3         -30.4, -6.3
  HB3xp67                     +11.3    -10.1    -12.5    38.1         -18.3, +5.3
  HB4xp67                     +25.8    +13.1    +6.9     37.9         -5.2, +12.7
  HB4xp67 HB1xp67             +41.6    +23.9    +15.1    41.6         +8.6
  HB4xp67 HB2xp67             +56.6    +34.6    +23.4    56.6         +21.4
  ==========================  =======  =======  =======  ===========  ==================

  (Longer chains lay further out.) The session kept HB3xp67, whose group
  lies nearest the mean at all three corners (12.5 ps at the worst), with
  15 data path cells one flavour faster, setup into the group +5.3 ps at
  SS. Hold from the moved registers fell to -68.1 ps at FF, on the scan
  inputs of the next flops of their chains; 130 such paths took delay
  cells (one to three in a row), leaving none under 5 ps.
- After the branch the worst port register lay at +35.4, +37.2 and +38.1
  ps of the mean at SS, TT and FF (``u_rsp_port.credits[3]``, a credit
  counter flop on another leaf), and the session read slow setup +5.3 ps,
  fast hold +1.3 ps and typical setup +86.8 ps.
- Step 3 met the seven scan shift needs as on ``r3``: three delay cells
  (``req_data[112]``, ``[190]`` and ``[173]``) and the four credit counter
  flops' clock pins moved to ``clkleaf_186`` and ``clkleaf_206``, with one
  delay cell at the scan input after them.
- 212 new cells and 356 edited nets; the wires of 4,486 nets (those and
  every net of a cell within 2 um of a new one) were removed and routed
  again.

The first two tries of this session were stopped. In the step's first
version, the top-level variable that held the group's measurement as it
stood had the name of the session's snapshot of the cells before the
edits: no cell was then locked in legalization, and all 94,600 cells
counted as new, so the search for cells near each new one had logged
nothing after 28 minutes. Commit 7243343 gives the snapshots names of
their own, and commit fac2820 makes that search one pass over the cells.
The third try (commit 7243343) is the run recorded here.

Where it stopped
----------------

The functional port session's detailed routing of those 4,486 nets had
brought the router's violations from 4,219 to 273 when the session that
ran it ended and the machine was replaced. Nothing of the run survived:
its routing, the flavour session (``eco_port_tune.tcl``), the final stage
and the sign-off did not run, so run ``r5`` has no final database and no
sign-off verdict. Run ``r6`` builds the same commit again from an empty
build folder (runs/flow_r6.rst).
