ECO stage without the test clock's delay chain, run c7
======================================================

Run ``c7`` is run ``c6``'s clone brought to commit 9f77ab9 and built with
``make signoff LLC_ECO=1 FLOW_CORES=12 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record``. As for ``c6``, the stages from synthesis to
detailed routing are ``c4``'s (``make -n final`` listed only the three ECO
sessions and the stages after them), so the ECO stage ran on ``c4``'s
routed database on 12 threads.

.. image:: route_c7.png
   :width: 320

Causes found on c6
------------------

Two timing probes on ``c6``'s final database, with sign-off's own
extraction and constraints loaded into OpenROAD one corner at a time, gave
the causes of the scan shift hold misses.

The test clock's path to the core registers starts with ten BUFx24 delay
buffers (``delaybuf_0_`` to ``delaybuf_9_``) that the tree builder put on
tck's root net, between the branch to the TAP's ungated registers and the
branch to the shift gates of the core and APB domains. The gated branch is
the longer one already, so the chain balances nothing, and it delays every
chain register by 230 ps at SS and 150 ps at FF. The input ports in shift
are timed against tck's mean arrival, and the 5% early and late derates on
that common path, which no reconvergence credit covers for a port, cost
their hold about a tenth of it. With the chain taken out in the probe
(its input net driving ``clkbuf_0_tck`` directly, estimated on M5), scan
shift hold went from 100 misses at FF (worst -20.6 ps) to 1 (-1.1 ps,
``scan_in[0]``) and from 2 misses at SS (-11.1 ps) to none, and the
functional mode at FF kept no setup or hold miss.

The ECO stage's own scan shift session saw no path at all from
``scan_in[0]`` into the first flop of its chain, which sign-off reads at
-20.4 ps at FF on ``c4``'s routed database: that flop is behind a clock
gate. The kit's ICG arcs from CLK to GCLK carry the condition
``(ENA) + (!ENA * SE)``, and OpenSTA passes no edge through a gate whose SE
the scan shift constraints hold at 1 ('signoff help closing' lists this
trap); sign-off reads the libraries without that condition. The stage's
scan shift needs had therefore left out every gated register: 341 needs
under 10 ps on ``c4``'s routed database without the condition dropped,
1,853 with it.

Changes in this run
-------------------

Commit 9f77ab9, all in flow/eco.tcl and flow/config.mk:

- Both sessions read copies of the sequential libraries without the ICG
  condition (40 arcs in each library), as sign-off does.
- Both sessions take the delay chain off tck's root before they read any
  timing, so the scan shift needs are those of the layout that the stage
  routes.
- The scan shift session sizes a delay cell at the scan input of each
  chain's first flop that misses the 10 ps margin, reading the scan shift
  paths themselves, and the needs file names the cell for the functional
  session to insert.
- A need from a register into a scan input, whose functional hold is no
  better than its scan shift hold, is left to the functional hold repair,
  which reads the same path on the same tree branches.
- Scan shift delay cells leave 20 ps of functional setup (12 on ``c6``),
  since on ``c6`` the same port paths read 8.5 ps less in scan_capture than
  in func at sign-off, and the functional session does not time
  scan_capture.

The ECO stage
-------------

The scan shift session read tck's mean arrival at 472 ps at SS with the
chain taken out, against 729 ps with it, and wrote 1,853 needs under 10 ps
and two scan input cells (HB2xp67 at the first flop of chain 0, HB1xp67 at
that of chain 3)::

    scan shift on the routed extraction: slow hold -47.2, fast hold -33.2, hold TNS -3959 ps
    tck root: 10 delay buffers taken out, net18516 drives clkbuf_0_tck/A
    scan shift after the tck root: slow hold -16.9, fast hold -14.4, hold TNS -594 ps

The functional session's own lines (the flow's two corners loaded at once;
new nets estimated from Steiner trees)::

    before: slow setup -19.9 hold 4.8, fast setup 116.3 hold -14.4, setup TNS -457, hold TNS -54 ps, 32 slew
    after setup repair: slow setup 0.8 hold 2.5, fast hold -14.4
    scan shift hold: 173 delay cells (46 short of their need), 14 needs without a place, 1633 left to hold repair
    after the scan shift hold cells: slow setup 5.0 hold 2.4, fast setup 124.7 hold -14.4
    after hold repair: slow setup 5.0 hold 18.5, fast setup 124.7 hold 10.0
    1895 new, 20 resized, 0 moved and 290 threshold voltage swapped cells; 3841 nets touched

Each need left short or without a place still had positive scan shift
slack in the session's reading (the 14 without a place were at +0.2 to
+6.8 ps; the worst short one, ``rsp_ready`` into
``u_rsp_port.tail_pending``, at +2.8 ps at FF). On ``c6`` the same step
had placed 412 cells, 207 of them short, and 50 needs had no place.

Detailed routing of the whole design took 54 minutes on 12 threads to 0
violations (36.8 GB at its peak), and the functional session 71 minutes.
Its reading on its own extraction, and the threshold voltage session after
it::

    after routing: slow setup -17.6 hold 15.7, fast setup 114.0 hold 6.0, setup TNS -40 ps, 0 slew
    eco: setup: round 1, 7 cells swapped one flavour faster: slow setup -4.8 hold 15.7, 2 setup misses at SS

Sign-off
--------

``make signoff`` ended::

    SIGNOFF FAIL llc_bank (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

``slack`` passed 90 of its 91 items. Its one failing item was the pending
row written for ``c6``: ``nothing fails under the pending row
llc_bank:slack: remove the row``. Every setup and hold item of every mode
and corner passed, with the worst setup slack at +0.03 ps and the worst
hold slack at +3.0 ps (the figures that ``--record`` wrote). ``clocks``
(38 of 38), ``electrical`` (37 of 37), ``routing``, ``drc`` and ``lvs``
passed, with every other check. ``record`` wrote its figures and compared
none.

The sign-off reports of this run were then lost: a ``make -n signoff``
executed the recipe's sign-off line, since that line also calls
``$(MAKE)``, and it emptied ``build/signoff/full`` before it was stopped.
The figures above are from the run's console log.

After the commit that removed the row and renewed the record, ``signoff
run signoff/llc_bank.toml -j 8 -D variant=base --only
clocks,electrical,record,slack`` on the same final database passed::

    PASS  electrical   37 of 37 items passed, 686 s
    PASS  slack        90 of 90 items passed, 692 s

``clocks`` and ``record`` had not ended when this record was written
(``clocks`` took 45 minutes in the same rerun on ``c6``).

Whole sign-off at commit 01c1191
--------------------------------

The clone was then brought to commit 01c1191, which changes no input of any
stage (``make -n final LLC_ECO=1 FLOW_CORES=12`` listed nothing to build),
and ``make signoff LLC_ECO=1 FLOW_CORES=12 SIGNOFF_CORES=12`` ran again on
the same final database, comparing with the renewed record. Sign-off took
50 minutes and ended::

    PASS  slack        90 of 90 items passed, 825 s
    PASS  clocks       38 of 38 items passed, 2625 s
    PASS  drc          3 of 3 items passed, 2786 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS llc_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` is not applicable in the clone, which has no locked limits beside
it. Among its figures: worst setup +0.03 ps (func, scan_capture and mbist
at SS), worst hold +3.0 ps (scan shift at FF) and +6.0 ps in the functional
modes (FF), port registers at most 29.0 ps from the mean clock arrival
(func FF, limit 46.85 ps), register clock slew 46.2 ps at TT, 48.9 mW at TT
on the workload, static IR drop 1.43% on VDD and 2.16% on VSS (limit 2.4%),
0 router and 0 DRC violations, and 76,936 placed cells.

The own checks then took 38 minutes. Every one passed except the clock
report, which failed on the SRAM lead alone with the same figures as above,
so the target ended with ``Error 1``::

    check_floorplan: all targets met
    SCAN_SHIFT PASS
    RESET_X PASS 13 control outputs known for 240 cycles
    CLOCK_REPORT FAIL
    bad_clock_tree: the report failed as expected
    check-routing-bad: the check failed as expected

A release run, ``signoff run signoff/llc_bank.toml -j 10 -D variant=base
--release`` in a second clone of 01c1191 beside the locked limits, on the
same build folder, took 70 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS llc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Commit 01c1191 is tagged ``v1.1``. Commit 33d9a1a then added two fault
entries to the sign-off configuration, and ``signoff run
signoff/llc_bank.toml -j 4 --only faults`` passed 4 of 4 on it.

A timing probe on the same database, with sign-off's extraction and its
functional constraints at SS loaded into OpenROAD, read the setup slack of
each macro's read paths (through its outputs) and of the paths into its
inputs. Three read paths have less slack than the part of their lead above
40 ps, so a later clock on those macros would fail setup:

==============================  =======  ==============  =============
macro                           lead ps  read setup ps   input setup ps
==============================  =======  ==============  =============
``u_data_sram_0``               47.9     6.1             135.4
``u_data_sram_7``               52.5     5.9             183.7
``u_spare_data_sram``           59.8     12.3            4.1
``u_tag_sram_3``                46.3     33.2            1.3
``u_tag_sram_0``                60.7     100.5           15.0
==============================  =======  ==============  =============

The own checks on the same final database: the floorplan and scan targets
pass (placed utilization 54.8%, SLVT 4,750 of 76,936 cells, 6.2%), the scan
shift simulation and its variants pass and their bad cases fail, and the
four-state reset simulation passes (13 control outputs known for 240
cycles). The clock report fails on the SRAM
lead only, as on ``c6``; every port register, clock slew and scope item
passes::

    mode        corner   clock  registers  min ps  max ps  mean ps  skew ps  slew ps  port regs  port worst ps  sram lead ps
    func        slow     clk        12848   344.7   431.8    392.6     87.1     63.5       1986           27.0  39.5 to 60.7
    func        typical  clk        12848   258.8   329.6    293.3     70.8     46.2       1986           29.4  32.9 to 48.0
    func        fast     clk        12848   210.7   274.3    238.4     63.5     37.7       1986           31.0  28.9 to 42.3
    scan_shift  slow     tck        12979   200.7   585.5    540.6    384.7     63.5       2092         -339.2  37.2 to 58.4

The test clock's mean insertion in shift at SS is 540.6 ps, against
780.2 ps on ``c6``.

Figures against c6
------------------

============================  ===========================  ===========================
figure                        ``c6``                       ``c7``
============================  ===========================  ===========================
setup, worst of every mode    -11.6 ps scan_capture        +0.03 ps
setup, func                   -3.1 ps (1)                  passes
hold, func/capture/mbist      passes (+7.3 ps)             passes
hold, scan shift              -11.1 SS, -20.6 FF (100)     passes
worst hold, every mode        -20.6 ps                     +3.0 ps
tck mean insertion, shift SS  780.2 ps                     540.6 ps
slew, capacitance, fanout     pass                         pass
routing, drc, lvs             pass                         pass
cells placed                  77,010                       76,936
ECO stage, 12 threads         96 minutes                   78 minutes
============================  ===========================  ===========================

Open after this run
-------------------

- The worst setup slack is +0.03 ps, so any new route can tip a path.
- The delay chain is taken off tck's root by the ECO stage. The clock tree
  stage is where it belongs, but that change rebuilds every stage from the
  tree on, about four and a half hours here, and was not run.
- The SRAM clock lead stays outside its band at SS, under its pending row.
- ``make views -j3`` rebuilt the hand-off views from this run's final
  database in 16 minutes and passed its own view checks (exit 0). The
  integration notes give its timing model comparison.
