First layout of the repaired RTL, run r1
========================================

Run ``r1`` is a fresh clone of commit bc67de8 on an empty build folder,
built with::

    make cts FLOW_CORES=8
    make signoff FLOW_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

The thread counts are those of runs ``c4`` and ``c8``. Commit bc67de8 holds
these changes against run ``c9``'s RTL (commit 317b076):

- the readies and valids of the ``clk`` ports are gated with the core reset
  (``req_port``, ``miss_unit``, ``wb_unit``, ``rsp_port``);
- the request queue holds eight beats, four requests with their write beats
  (``req_port``, ``access_pipe``);
- the BIST clear no longer resets the fault map's command sequencer;
- each end of the APB handshake registers the other side's synchronized
  signal inside its link reset domain (``apb_regs``);
- ``scan_en`` is left free in scan shift, and each scan clock controller
  registers it on ``tck`` before its synchronizer (``scan_clock_ctrl``).

Result
------

The run was stopped in its ECO stage, to free the machine for a run of
continuous integration before the hand-in. Later its clone
was brought to commit 3db3062, which changes no RTL and only the scan
shift constraints among the flow's inputs, and the ECO stage was started
again (``make final FLOW_CORES=6``): the scan shift session passed setup
with the new constraints, and the functional session took the routed
design from -31.4 ps to -14.9 ps of setup at SS before routing it again.
It was stopped about ten minutes into that routing, to give the machine
to run ``r2``, whose RTL gives the port gates a reset of their own.
``r1``'s scan capture paths from ``rst_n`` through the core reset's tree to
those ports (-160.0 ps at placement, before repair) are timed by no session
of the flow, and they were not measured on the routed design. Detailed routing
ended with 0 violations after 1 h 27 min on 12 threads (35.9 GB at its
peak), against 34 minutes on ``c8``, and runs/route_r1.png is its picture.
The ECO stage's scan shift session, reading the routed extraction with the
scan shift constraints of bc67de8, found the ``rst_n`` paths below at
-8,567.6 ps and left 2,406 hold needs. Its functional session was stopped
a minute in, so the run has no final database and no sign-off verdict. The flow's own figures below already show that its timing would
not close as ``c4``'s did: at global routing the setup repair took 36
minutes and left -53.8 ps and -2.45 ns after the whole route again, against
-30.2 ps and -0.75 ns on ``c4``, whose ECO stage then closed timing. Its mode
checks at placement, read with the landed constraints, found the causes
below; the scan shift one is corrected in the constraints, the others need
a change to the RTL or the flow and a new run.

The parts of continuous integration ran on this run's placement with the
constraints of commit a2d4f7f and passed: the flow checks (``check_flow``
and ``check_mode`` in every mode), the floorplan check with its listed miss
and its failing case, the scan shift simulation through every chain and its
broken case, and ``signoff run --early`` (5 of 5). The floorplan check
fails on the start utilization (53.0% of the placed rows against 52% within
one point), which signoff/pending lists.


Constraint probes before the run
--------------------------------

With ``scan_en`` left free in the scan shift constraints, the clock report
and two timing probes ran on the clock tree database of commit 927c4e7,
built to the tree in a scratch clone (``make cts FLOW_CORES=6``). At SS,
with parasitics estimated from placement, ``scan_en`` reached the core
controller's shift gate flop with +108.5 ps of setup after the tree's
repair, and the scan enable pins of the scan flops and clock gates with
+9,488.6 ps of setup and +607.5 ps of hold (+383.5 ps at FF).

Its path into each controller's ``u_scan_en_sync`` then met the one core
period that bounds every crossing, with the pin's input delay inside it::

    9000.0 9834.8 ^ input external delay
      25.5 10097.0 ^ u_core_clock.u_scan_en_sync.meta$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_L)
     937.0  937.0   max_delay
           -9187.3   slack (VIOLATED)

A setup false path on it was tried first. ``signoff run --early`` on that
clone's placement then failed ``constrained``::

    fail crossings/scan_shift: tck to clk: no bound on the paths to u_core_clock.u_scan_en_sync.meta$_DFF_PN0_/D; tck to pclk: no bound on the paths to u_apb_clock.u_scan_en_sync.meta$_DFF_PN0_/D

So commit bc67de8 registers ``scan_en`` on ``tck`` in each controller
(``scan_en_held``) and synchronizes that flop, and the false path was
dropped. The crossing then starts at a flop and is bounded like the
others. ``signoff run --early`` on ``r1``'s own placement passed ``lock``,
``placement``, ``exceptions``, ``constrained`` (33 of 33) and ``sdc`` (44 of
44). The capture clock controller test still gives two pulses in every
window, and the first now comes at most 76.7 ns (core) and 163.1 ns (APB)
after ``scan_en`` falls, against 56.7 and 143.1 ns before, inside the 240 ns
that the tester holds ``scan_en`` low.

Stage figures against c4
------------------------

The hooks' own lines, functional mode, both corners loaded:

.. list-table::
   :header-rows: 1

   * - figure
     - ``c4``
     - ``r1``
   * - cells at synthesis
     - 70,025
     - 74,027 (39,881 um2 in Yosys's count); 53.0% of the placed rows in
       the floorplan check
   * - scan flops, clock gates on the scan enable
     - --
     - 14,084 flops, 75 gates
   * - setup after the repair after placement
     - -2.3 ps (from -52.0)
     - -11.3 ps (from -106.4), ``rsp_data[20]``
   * - core register arrivals after the tree, SS
     - 358.8 to 438.6 ps, mean 413.8
     - 346.7 to 461.4 ps, mean 422.7
   * - setup after the repair at the tree
     - -28.0 ps (9 endpoints)
     - -46.0 ps (434 endpoints), ``u_tag_sram_3``'s clock gate enable
   * - hold buffers at the tree
     - 147
     - 1,131
   * - global routing, before the repair: setup WNS, TNS; hold
     - -47.5 ps, -2.86 ns; -19.9 ps
     - -100.9 ps, -15.83 ns; -13.7 ps
   * - after the setup repair (36 minutes, 655 endpoints): setup WNS, TNS
     - -27.8 ps, -0.06 ns
     - -27.1 ps, -1.17 ns
   * - after the hold repair (16 minutes, 1,059 hold buffers): setup WNS,
       TNS; hold
     - -27.8 ps, -0.67 ns; -11.9 ps (312 hold buffers)
     - -27.1 ps, -1.33 ns; -12.6 ps
   * - after the whole route again: setup WNS, TNS; hold; overflow
     - -30.2 ps, -0.75 ns; -12.7 ps; 0 (14.21%)
     - -53.8 ps, -2.45 ns; -13.6 ps; 0 (14.54%)
   * - hold cell trim before detailed routing (placement parasitics)
     - 65 cells stepped down; setup -29.8 to -20.2 ps
     - 26 cells stepped down; setup -56.6 ps, TNS -1.56 to -1.17 ns; hold
       -36.8 ps
   * - the global routing stage
     - 16 minutes (``c8``)
     - about 65 minutes, 36 of them in the setup repair
   * - detailed routing
     - 1 h 06 min on 12 threads, 35.9 GB, 0 violations
     - 1 h 27 min on 12 threads, 35.9 GB, 0 violations
   * - ECO scan shift session on the routed extraction: setup; hold at SS
       and FF with tck's delay chain taken out; hold needs
     - --; -16.9 and -14.4 ps; 1,853 needs (``c8``)
     - -8,567.6 ps (``rst_n`` into the gated ports); -2.4 and -16.3 ps;
       2,406 needs
   * - the same session again, with the scan shift constraints of
       a2d4f7f: setup; hold at SS and FF; hold needs
     - --
     - +35.2 ps; -2.4 and -16.3 ps; 2,406 needs
   * - ECO functional session on the routed extraction: slow setup WNS and
       TNS, fast hold, before its edits and after them (before its routing)
     - --
     - -31.4 ps and -2.16 ns, -14.9 ps; -14.9 ps, -90 ps and +9.9 ps

Causes read on the way
----------------------

Three causes were read on the databases of this run while it was routed.

**The reset gates of the clk ports' readies and valids.** Each of
``req_ready``, ``fill_ready``, ``fill_req_valid``, ``wb_valid`` and
``rsp_valid`` is now an AND of its register and the core reset, and the core
reset is the output of a synchronizer that drives every register of the
core through a buffer tree. So each of these outputs, and the ready
registers that count their transfers, hang at the end of that tree. The
mode checks of the flow (flow/check_mode.tcl, ideal clocks) read on this
run's placement, before any repair::

    func:          u_apb_regs.u_core_reset_sync.released$_DFF_PN0_/QN -> req_ready   -102.8 ps
    scan_capture:  rst_n -> req_ready   -160.0 ps,  rst_n -> rsp_valid   -138.0 ps
    scan_shift:    rst_n -> wb_valid   -8,648.8 ps, and the other four alike

With ``test_mode`` high the synchronizer is bypassed, so ``rst_n`` reaches
these ports through gates alone, and the one core period that bounds the
asynchronous inputs leaves 327 ps for the mesh ports and 562 ps for the
memory ports once their output budgets are taken. In scan shift every
output budget is 9 ns, so that bound cannot be met at all.

A first correction gave ``rst_n`` the 9 ns budget of every other port in
scan shift, with its hold cut as before. The mode check then read +450.9 ps
of setup in that mode, but ``signoff run --early`` failed ``constrained``::

    fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_n

Commit a2d4f7f keeps the functional bound on ``rst_n`` in scan shift and
cuts only its paths to the five gated ports there, since the tester holds
``rst_n`` high while the chains shift and no shift reads those ports; func
and scan capture still bound them. The scan shift mode check on this run's
placement then read -11.0 ps, on ``rst_n`` into a register, which the
repairs close as on earlier runs. The paths in func and scan capture need
the gates driven from a reset of their own near the ports, so that the path
from the pin is short, and the scan capture path needs a repair that sees
that mode, since the flow repairs func alone.

**Hold cells on setup paths.** The repair at the tree put 1,131 hold cells
in (147 on ``c4``), and some sit on the worst setup paths: at SS with
placement parasitics, ``miss_alloc_tag[5]`` into ``u_tag_lookup.pending_entry``
carries an HB4xp67 of 126.8 ps and reads -40.9 ps, and ``req_addr[8]`` into
its capture register one of 189.1 ps and reads -48.6 ps. 81 of the hold
cells feed ``u_req_port.entry_data``, 40 ``entry_line`` and 12
``capture_data``, the request queue's registers.

**The longer request queue.** The queue's head selection and the
candidate sets now cover nine places, and after the tree the tag macros'
address and clock gate enable paths read -21 to -46 ps
(``u_tag_sram_3``'s clock gate enable, -46.0 ps, was the repair's last
endpoint at the tree).
