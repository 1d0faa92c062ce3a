Layout of the repaired RTL, run r2
==================================

Run ``r2`` is a fresh clone of commit fefd5ab on an empty build folder. It
was built to the clock tree with ``make cts FLOW_CORES=8``, and global
routing followed at 8 threads, detailed routing at 12. Commit fefd5ab
changes one thing against run ``r1``'s RTL (commit bc67de8): the reset
gates of ``req_ready``, ``rsp_valid``, ``fill_ready``, ``fill_req_valid``
and ``wb_valid`` take a reset synchronizer of their own (``u_port_reset``),
which drives nothing else, in place of the core reset, whose buffer tree
put them at its end on ``r1``. ``reset_sync``'s flops are kept, so that
synthesis does not merge the two synchronizers of ``rst_n`` on ``clk``; it
had merged the core's with the APB registers' copy before.

After the clock tree stage the clone was brought to commit 6f606be, which
changes only the scan capture constraints (below), and during global
routing to commit 5a33ba8, which adds the ECO stage's tag macro clock step
(0a7c417, 8e917cd) and takes two rows off signoff/pending. Each time the
files under flow/sdc were given a date before the synthesis database's, so
that make did not build the stages again. No stage before the ECO stage
reads the scan capture constraints, and the ECO stage reads the functional
and scan shift ones, which those commits leave as they were. The ECO stage
and sign-off were started in this clone with ``make signoff FLOW_CORES=12
SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``, which was stopped in the ECO
stage (below).

The function checks at fefd5ab pass (``make test-function``: lock, design,
bench 17 of 17, coverage, mutants 2 of 2, faults 4 of 4, the unit tests and
the models' tests).

Scan capture and the reset gates
--------------------------------

The mode checks of the flow (flow/check_mode.tcl, ideal clocks, placement
parasitics) on this run's placement, before any repair, read with the
constraints of fefd5ab::

    func:          u_port_reset.released -> rsp_valid   -68.3 ps (r1: -102.8 ps from the core reset)
    scan_capture:  rst_n -> rsp_valid   -218.1 ps,  rst_n -> req_ready   -187.2 ps

In scan capture ``test_mode`` routes ``rst_n`` past the synchronizer, so
the path runs from the pin on the west edge through its input buffer
(fanout 10, 142.7 ps of slew), the bypass gate and the port gates to the
north and east edges. The flow repairs the functional mode alone, where
that path does not exist. Commit 6f606be cuts ``rst_n``'s paths to the
five ports in scan capture, as the scan shift constraints already did: the
tester applies ``rst_n`` with the other inputs before the capture window
and holds it through both pulses, so nothing inside the window launches on
those paths. ``rst_n`` keeps its one-period bound into every register. The
scan capture mode check then read -153.2 ps, the functional mode's own
worst path (``u_fault_map.evict_set`` into ``u_tag_sram_3``'s address),
and ``signoff run --early`` on the placement passed 5 of 5 (``constrained``
33 of 33, ``sdc`` 44 of 44, 17 exceptions).

Stage figures
-------------

The hooks' own lines, functional mode, both corners loaded:

.. list-table::
   :header-rows: 1

   * - figure
     - ``r1``
     - ``r2``
   * - cells at synthesis
     - 74,027
     - 73,652 (39,859 um2 in Yosys's count)
   * - scan flops, clock gates on the scan enable
     - 14,084 flops, 75 gates
     - 14,084 flops in 16 chains, 1 lockup latch
   * - setup after the repair after placement
     - -11.3 ps (from -106.4)
     - -3.4 ps (from -149.3), TNS -0.05 ns
   * - core register arrivals after the tree, SS
     - 346.7 to 461.4 ps, mean 422.7
     - 355.3 to 450.5 ps, mean 421.3
   * - setup after the repair at the tree
     - -46.0 ps (434 endpoints)
     - -78.7 ps (101 endpoints), ``u_tag_sram_1``'s address
   * - hold buffers at the tree
     - 1,131
     - 961
   * - global routing, before the repair: setup WNS, TNS; hold
     - -100.9 ps, -15.83 ns; -13.7 ps
     - -109.2 ps, -7.44 ns; -47.6 ps
   * - after the setup repair: setup WNS, TNS
     - -27.1 ps, -1.17 ns
     - -54.4 ps, -1.08 ns (``u_tag_sram_1``'s address)
   * - after the hold repair (18 minutes): setup WNS, TNS; hold
     - -27.1 ps, -1.33 ns; -12.6 ps
     - -54.4 ps, -2.98 ns; -16.7 ps
   * - after the whole route again: setup WNS, TNS; hold; overflow
     - -53.8 ps, -2.45 ns; -13.6 ps; 0 (14.54%)
     - -68.3 ps, -4.30 ns; -16.0 ps; 0 (14.62%)
   * - the global routing stage
     - about 65 minutes
     - 53 minutes
   * - hold cell trim before detailed routing (placement parasitics)
     - 26 cells stepped down; setup -56.6 ps, TNS -1.56 to -1.17 ns
     - 77 cells stepped down; setup -76.6 ps, TNS -3.77 to -1.89 ns

The tag macros' address inputs
------------------------------

From the tree on, the worst setup paths end at the four tag macros'
address inputs. They start at the request queue's entries or the fault
map's eviction set (``u_fault_map.evict_set``) and pass the hazard
compares (an XOR, then OR4, OR5, AND5 and OR5 cells) and the head
selection, about twenty cells, most of them SLVT already after the
repairs. A timing probe on the clock tree database (propagated clocks,
placement parasitics, SS) read the address inputs at -58.0 to -72.9 ps,
while the macros' reads into the tag registers had +66.4 to +117.2 ps and
the macro pins' hold at FF +33.7 ps at the least. The macros are clocked
24 to 45 ps before the registers' mean on that database (the SRAM clock
lead); the tree hook's taps are already the smallest buffer of their
ladder.

So the ECO stage now puts a delay cell between each tag macro's tap and
its clock gate (commits 0a7c417 and 8e917cd, flow/eco.tcl step 0b), before
its repairs. Probes on the global routing database, with the cell put in
by the step's own code, read at the worst macro:

.. list-table::
   :header-rows: 1

   * - delay cell
     - address inputs, SS
     - reads, SS
     - pin hold, FF
   * - none
     - -59.9 ps
     - +66.4 ps
     - +33.7 ps
   * - HB1xp67 (35 ps at SS)
     - -33.6 ps
     - +32.0 ps
     - +15.7 ps
   * - HB2xp67 (48 ps)
     - -21.9 ps
     - +18.2 ps
     - +8.6 ps
   * - HB3xp67 (62 ps)
     - -9.7 ps
     - +4.2 ps
     - +0.8 ps

HB3xp67 is the stage's setting: the reads run through RVT compare cells,
which the threshold voltage swaps can speed up, where the address paths
have little left to swap, and the hold repair mends any macro pin under
its margin. Every clock gate enable of the tag macros was above zero with
each cell, and HB3xp67 drives the gate with 48.1 ps of slew at SS.

The hold repair at global routing also put delay cells for the scan shift
hold of the input ports on input paths with little setup to spare: on the
global routing database, ``wb_ready`` into ``u_wb_unit.state[2]`` carried an
HB4xp67 of 127.0 ps and read -46.3 ps of setup, with +98.5 ps of functional
hold at FF. The trim before detailed routing stepped 77 such cells down.

Detailed routing and the ECO stage
----------------------------------

Detailed routing ended with 0 violations after 1 h 36 min on 12 threads
(36.3 GB at its peak), 26,762 markers after its first pass.

The ECO stage's scan shift session read the routed extraction with the
scan shift constraints at -15.6 ps of hold at SS and -20.7 ps at FF once
tck's delay chain was out, +26.5 ps of setup, and wrote 2,577 hold needs.
The functional session's own lines (both corners loaded; nets that the
edits change estimated from their Steiner trees)::

    before: slow setup -56.4 hold 1.3, fast setup 124.7 hold -8.4, setup TNS -1526, hold TNS -79 ps, 25 slew
    tag macro clocks at SS after the delay cells: 394.1, 393.0, 409.2 and 409.8 ps
    after the tag macro clock delay: slow setup -24.6, setup TNS -335 ps
    threshold voltage rounds: 318, 2, 4 and 3 cells swapped to SLVT (SLVT 4.9% of the cells)
    after the threshold voltage swaps: slow setup -13.8, setup TNS -57 ps, 25 slew
    7 delay cells buffered; after design rule repair: slow setup -10.8, 20 slew
    after setup repair: slow setup 5.1 hold 0.7, fast hold -8.4, setup TNS 0
    7 clock gates upsized, 1 clock leaf split (worst register clock slew on a leaf before: 97.5 ps)
    scan shift hold: 189 delay cells (13 short of their need), 2 needs without a place
    after hold repair: slow setup 5.1 hold 21.6, fast setup 130.2 hold 10.0, 20 slew
    2,678 new, 19 resized and 331 threshold voltage swapped cells; 5,391 nets touched

The session then removed the wires of all 77,929 nets to route the whole
design again, as the stage does since run ``c4``. On this run's first
detailed routing that takes about 1 h 36 min, so with the threshold
voltage session, the final stage and a sign-off of about 30 minutes after
it, this first attempt could not end before that session's hand-in, and it
was stopped at the start of that routing. The ECO stage was run again in
full later (below).

Of the 25 slew misses of the routed extraction, 20 are the far loads of
one net, and the session's count fell to 20: ``place18048``
(BUFx10) drives 22 AOI21 gates of the ``wb_data`` output select along the
east edge, with 25.5 ps of slew at its own pin at SS and up to 386.5 ps at
the far loads in a probe on the routed extraction (the worst corner
reported), against the limit of 320 ps, over 26.6 fF of wire. The design rule repair judges a net at its driver, so it leaves
such loads. The other five were a delay cell's output (``hold21299``) and
its load, another load, and a register's output and load
(``g_slice[0].u_data_slice.channel_data[63]``); the session buffered
``hold21299`` among its seven delay cells. The session did not list which
pins remained.

Sign-off of the routed database before the ECO stage
----------------------------------------------------

To see every other check on this RTL's layout while the ECO stage could
not finish, the routed database was copied into a variant of its own
(``noeco``, every file up to 5_2_route.odb with its date) and built with
the flow's own fill and final stages (``make final LLC_ECO=0
FLOW_VARIANT=noeco FLOW_CORES=4``), then signed off at commit 5a33ba8's
configuration (``signoff run signoff/llc_bank.toml -j 8 -D variant=noeco``,
no ``--record``). The results:

Passed: ``lock``, ``size``, ``placement``, ``structure``, ``grid``,
``design``, ``equiv`` (6 of 6), ``bench`` (17 of 17), ``coverage``, ``lvs``
(7 of 7), ``parasitics``, ``corners``, ``power``, ``ir`` (VDD 1.39%, VSS
2.10% of drop, estimates on the typical-only SRAM views), ``macros`` (19
of 19), ``gatesim`` (24 of 24), ``routing`` (6 of 6), ``rtl`` and ``drc``
(3 of 3, 71 minutes into the run). Failed::

    electrical  24 of 37: slew/func/SS 25 pins over, worst input296/A 0.3941 ns (at most 0.32);
                slew/func/TT and FF 20 pins over, worst _087373_/A1 0.368 and 0.3865 ns; the same in every mode
    slack       77 of 90: setup/func/SS -56.4 ps, u_req_port.entry_line[5][6] to u_tag_sram_2's addr_in[4], 51 endpoints;
                hold/func/FF -8.4 ps (28 endpoints); hold/scan_shift/SS -46.0 ps and FF -40.4 ps, scan_in[0] to a
                collar's kept_mask[13]/SI (246 endpoints); output_hold/scan_shift/FF -20.8 ps on apb_prdata;
                setup/scan_capture/SS -56.4 ps; setup/mbist/SS -12.9 ps, fill_data[106] into u_miss_unit.fill_beat
    crossings   13 of 15 (below)

``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``mutants``,
``faults``, ``goals`` and ``levels`` had not ended at the hand-in, and the
run was stopped; ``frozen``, ``rebuilt`` and ``antenna``
were not applicable.

The setup and hold misses are the ones that the ECO stage mends (its
session read the same -56.4 ps of setup at SS on this routing). The slew
misses are those of the long ``wb_data`` select net above. The crossings
check failed on two entries of the configuration, both brought in with
``scan_en`` left free in scan shift (commit bc67de8), which no full
sign-off had read since:

- synthesis keeps one of the two capture clock controllers' ``scan_en_held``
  flops (``u_apb_clock.scan_en_held`` feeds both synchronizers), so the
  synchronizer entry's ``u_core_clock.scan_en_held`` matched nothing;
- the crossings check reads scan shift with ``scan_en`` at 0, and then
  finds the resets' bypass paths into the scan flops' functional inputs
  (``presetn`` into ``u_apb_regs.apb_prdata`` and 3,177 more), which only
  the scan capture entry covered.

Commit a308f0b corrects both entries, and ``signoff run --only crossings``
on this netlist then passed 15 of 15.

The ECO stage with far-load buffers (commit 977ac01)
----------------------------------------------------

Commit 977ac01 moves the far-load search of flow/eco_slew.tcl into
flow/eco_far_loads.tcl and has the functional session insert those
buffers after its design rule repair, before it routes the design again.
In a timing probe on the routed database with its extraction (4 threads),
the search found 5 nets, placed 5 BUFx6f buffers and took the slew misses
from 25 to 0 on the Steiner estimates of the changed nets, worst setup
unchanged at -56.4 ps. The clone was brought to 977ac01, flow/eco.tcl was
given a date before the scan shift needs file (the scan shift session's
code is unchanged, so its needs stand), and ``make final FLOW_CORES=12``
ran the functional session, the threshold voltage session and the final
stage. A local ``.ci/run`` shared the cores during the first half of the
routing. The functional session's own lines::

    before: slow setup -56.4 hold 1.3, fast hold -8.4, setup TNS -1526 ps, 25 slew
    after the threshold voltage swaps: slow setup -13.8, 25 slew
    after design rule repair: slow setup -10.8, setup TNS -30 ps, 20 slew
    far loads: 2 nets with loads over 288.0 ps (net18047: 20 loads to a BUFx6f at their centre;
               _000917_: 2 loads to a BUFx6f beside its driver), 1 driver pin and 1 port left alone
    after the far-load buffers: slow setup -10.8, 0 slew, 0 capacitance misses
    after setup repair: slow setup 5.1 hold 0.7, fast hold -8.4, setup TNS 0
    scan shift hold: 189 delay cells (13 short of their need), 2 needs without a place
    after hold repair: slow setup 5.1 hold 21.6, fast setup 130.2 hold 10.0, 0 slew
    2,680 new, 19 resized and 331 threshold voltage swapped cells; 5,394 nets touched
    routed (whole design, 12 threads): 1 h 28 min, 0 violations, 37.9 GB at its peak
    after routing: slow setup -13.2 hold 21.4, fast setup 128.4 hold 1.4, setup TNS -130 ps, 0 slew

The threshold voltage session (commit 977ac01's) read -12.4 ps at SS with
21 misses, and after four rounds (96 swaps) -3.7 ps with 5 misses, all
into the address inputs of tag macros 1 and 2 from ``u_miss_unit.entry_set``
and the request queue's entries. Those paths share the hazard compares'
tail, which is SLVT already; a timing probe on that database swapped five
more of the path's head cells one flavour faster and the worst stayed at
-3.7 ps, on a parallel path.

A sign-off of that database (``signoff run signoff/llc_bank.toml -j 10
-D variant=base``, no ``--record``) was stopped after its ``power`` check,
once the next database was being built. It had passed ``lock``, ``size``,
``design``, ``placement``, ``structure``, ``grid``, ``bench`` (17 of 17),
``coverage``, ``equiv`` (6 of 6), ``crossings`` (15 of 15), ``lvs`` (7 of
7), ``parasitics``, ``corners`` and ``power``, and failed::

    electrical  36 of 37: port_buffers: scan_en meets logic with no buffer or pad between
    slack       85 of 90: setup/func/SS and setup/scan_capture/SS -3.68 ps (5 endpoints, tag macros 1 and 2);
                hold/scan_shift/SS -3.5 ps, TT -4.2 ps, FF -10.9 ps (4 endpoints)

Every slew miss of the routed database before the ECO stage was gone.

The tag macros' clock flavour (commit 0326322)
----------------------------------------------

The tag macros' delay cells (HB3xp67, LVT) can go one flavour slower with
the same layout. A timing probe on the threshold voltage database above,
with all four in RVT, read the worst setup at SS at +4.8 ps and tag macro
2's inputs at +13.6 ps, its reads at +4.8 ps and its input hold at FF at
+7.9 ps (from -3.7, +25.6 and +14.8 ps). Commit 0326322 makes this a step
of the threshold voltage session, before its rounds: a tag macro whose
input setup at SS is under the 10 ps margin gets the RVT cell, kept only if
the lesser of its input and read setup slacks rises and its input hold at
FF keeps 5 ps (``LLC_ECO_TAG_HOLD_GUARD``). The base results were copied
into a variant of their own (``vt``) and ``make final FLOW_VARIANT=vt
FLOW_CORES=4`` ran that session and the final stage again::

    before: slow setup -12.4 hold 21.4, fast hold 1.4, 21 setup misses at SS
    tag macro 0: inputs 8.2, reads 58.8 ps, hold 9.9 ps; in RVT 25.0, 38.2, 3.2 ps: put back
    tag macro 1: inputs -9.0, reads 27.8 ps, hold 28.9 ps; in RVT 7.7, 7.5, 22.4 ps: kept
    tag macro 2: inputs -10.0, reads 25.6 ps, hold 14.8 ps; in RVT 7.2, 4.8, 7.9 ps: kept
    tag macro 3: inputs -0.8, reads 36.7 ps, hold 15.1 ps; in RVT 17.5, 14.9, 7.8 ps: kept
    after 3 tag macro clock cells in RVT: 7 setup misses at SS
    rounds 1 to 4: 91, 6, 5 and 7 cells swapped; slow setup 4.8, 7.0, 8.7, 8.7 ps; 0 misses

The final stage's report counts 82,779 cells besides the macros, filler
and tap cells, and 56% utilization in the functional session's area
report. runs/route_r2.png is this ``vt`` final database.

Sign-off of the ``vt`` database
-------------------------------

``make signoff FLOW_VARIANT=vt FLOW_CORES=12 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`` at commit 0326322 ran ``signoff run
signoff/llc_bank.toml -j 12 -D variant=vt --out build/signoff/full
--record`` (about 63 minutes, a local ``.ci/run`` sharing the cores for
part of it) and renewed runs/signoff.csv. Its verdict is FAIL: 27 checks
passed, ``frozen``, ``rebuilt``, ``antenna``, ``levels`` and ``record``
were not applicable, and three failed::

    slack       87 of 90: hold/scan_shift/SS -3.46 ps (req_data[112] to u_req_port.capture_data[112], 1 endpoint);
                TT -4.25 ps (3 endpoints); FF -10.86 ps, rsp_ready to u_rsp_port.credits[2] (4 endpoints, -26.8 ps in all)
    clocks      29 of 38: port_skew/clk in func, scan_capture and mbist at SS, TT and FF: 66.2 ps at SS
                (at most 46.85), u_miss_unit.fill_beat[382] at 437.9 ps against the mean 371.7 ps;
                334 of 1,979 port registers over
    electrical  36 of 37: port_buffers: scan_en meets logic with no buffer or pad between

The worst setup is +9.7 ps (scan_capture SS, into a tag macro's address),
func +10.6 ps and mbist +10.9 ps at SS; the worst hold outside scan shift
is +0.7 ps (scan_capture FF). Slew, capacitance and fanout pass at every
mode and corner (worst slew 289.6 ps at SS). ``clocks`` reads the register
clock slew at 45.5 ps at TT. ``ir`` reads VDD 1.41% and VSS 2.11%
(estimates on the typical-only SRAM views), ``power`` 52.3 mW in the read-hit
window. ``drc`` (3 of 3), ``lvs`` (7 of 7), ``routing`` (6 of 6),
``gatesim`` (24 of 24), ``equiv`` (6 of 6), ``crossings`` (15 of 15),
``sdc`` (44 of 44), ``constrained`` (33 of 33), ``exceptions``, ``goals``
(5 of 5), ``mutants`` (2 of 2), ``faults`` (4 of 4), ``macros`` (19 of 19)
and the bench checks pass.

The scan shift hold misses are the needs that the functional session left
short (13 cells short of their need, 2 needs without a place): a shift
delay cell is kept only where 20 ps of functional setup stay on its pin
(``LLC_ECO_SHIFT_SETUP_MARGIN``). A timing probe on the database before the
tag macro step, with the functional constraints, read ``rsp_ready`` into
``u_rsp_port.credits[2]`` at +26.7 ps of setup at SS and +11.6 ps of
functional hold at FF; in sign-off's scan shift report at FF, that flop is
clocked at 382.1 ps by tck against the reference register's 292.3 ps.

The port skew misses lie in the clock tree: 334 port registers, among
them ``u_miss_unit.fill_beat``, are clocked more than 46.85 ps after the
mean arrival of the ``clk`` registers. After the tree stage (placement
parasitics) this run's core register arrivals spread from 355.3 to 450.5
ps at SS around a mean of 421.3 ps; the stage's hook reports no port skew.
Run ``c9`` read at most 29.0 ps on the RTL before the repairs. The cause
on this tree was not traced further.

``scan_en`` fed the scan enable gate, two shift gate enables and the
capture clock controller's ``scan_en_held`` flop directly: global
placement's ``buffer_ports`` leaves an input under case analysis alone.
Commit cac4b09 puts a buffer beside the port in the scan enable hook; no
layout has been built with it.

The own checks were run after the sign-off (``make own-checks
FLOW_VARIANT=vt``), since the sign-off's make was started with ``-n`` and
ran its own-checks line as a dry run.
