Hold repair at global routing and an early compare stage, run c4
================================================================

Run ``c4`` is a fresh clone built with ``make``: synthesis to placement at
commit c388499 (8 threads), the clock tree at commit c341d9d (8 threads),
global routing at commit c5e6fd0 (12 threads) and ``make signoff`` from
there (12 flow threads, 8 sign-off cores). Each commit changes only the
stage that it was pulled for and those after it, so every stage ran on the
inputs of c5e6fd0.

Changes since c3
----------------

- RTL (c388499): the response port's credit count picks the freed or the
  kept count in an AND-OR select by the departure, to keep ``rsp_ready`` out
  of the adder (c3: -7.2 ps at SS). Bench 17 of 17, coverage and mutants
  pass (runs ``bench_c4`` and ``mut_c4``).
- Clock tree (c341d9d):

  - The 23 registers of slot 2's tag (``u_access_pipe.miss_alloc_tag``), from
    which the tag compare, the hit decision and the tag write entry start,
    get twins of their leaf buffers one trunk level up. On c3 these paths
    held 64 of the 72 setup misses at sign-off (-25.3 ps), and the
    registers' own inputs had 199 ps of setup to spare.
  - A leaf of the tree builder splits off the sinks over the leaf slew cap
    (50 ps at SS with placement parasitics) onto a buffer at their centre.
    On c3 the core clock controller's grant synchronizer, placed by the clk
    pin, hung on a ``tck`` leaf 110 um away (82.6 ps at TT).

- Global routing (c5e6fd0): after the setup repair, hold is repaired at
  both corners on the global routes (flow/hooks/grt_hold.tcl), with a 5 ps
  hold margin and a 10 ps setup margin. The fill, writeback, APB and test
  inputs carry a 50 ps minimum delay in that session only, since in scan
  shift the input capture registers need that much more hold than in
  functional mode (c3: a median of 49 ps at SS) and the scan shift
  constraints cannot be read in the same session. The mesh inputs are left
  out, since their capture paths have too little setup slack. The design
  rules are repaired again after it, for the fanout limit.

The probes behind these changes ran on c3's databases: the tree hooks on
c3's placement (variant ``c4cts``), and the hold repair on c3's global
routes, where a 15 ps margin left 6,830 endpoints to repair and had not
finished after 40 minutes, and 5 ps left 1,249.

Flow figures
------------

The hooks' own lines, functional mode, both corners loaded:

.. list-table::
   :header-rows: 1

   * - figure
     - ``c3``
     - ``c4``
   * - cells at synthesis
     - 70,045
     - 70,025
   * - setup after the repair after placement
     - -5.1 ps
     - -2.3 ps (from -52.0)
   * - core register arrivals after the tree, SS
     - 397.3 to 458.1 ps, mean 435.9
     - 358.8 to 438.6 ps, mean 413.8
   * - compare stage tag registers after the tree, SS
     - --
     - mean 404.7 ps before their early leaves, 364.5 ps after
   * - setup after the repair at the tree
     - -22.7 ps (32 endpoints)
     - -28.0 ps (9 endpoints), ``u_rsp_port.credits``
   * - hold after the repair at the tree; hold buffers
     - -5.5 ps; 781
     - -5.6 ps; 147
   * - global routing, before the repair: setup WNS, TNS; hold
     - -57.5 ps, -4.98 ns; -22.5 ps
     - -47.5 ps, -2.86 ns; -19.9 ps
   * - after the setup repair: setup WNS, TNS; hold
     - -26.9 ps, -0.58 ns; -19.4 ps
     - -27.8 ps, -0.06 ns; -19.9 ps
   * - after the hold repair (12 minutes, 1,217 endpoints to repair, 312
       hold buffers): setup WNS, TNS; hold
     - --
     - -27.8 ps, -0.67 ns; -11.9 ps
   * - after the whole route again: setup WNS, TNS; hold; overflow
     - -26.9 ps, -0.58 ns; -19.4 ps; 0 (14.30%)
     - -30.2 ps, -0.75 ns; -12.7 ps; 0 (14.21%)
   * - hold cell trim before detailed routing (placement parasitics)
     - --
     - 65 cells stepped down; setup -29.8 to -20.2 ps, TNS -0.96 to -0.06
       ns; hold -31.2 ps before and after
   * - detailed routing
     - 1 h 02 min on 12 threads, 35.4 GB, 0 violations
     - 1 h 06 min on 12 threads, 35.9 GB, 0 violations; 2 h 25 min for all
       stages

The global routes after the hold repair showed its cost: the repair had put
HB4xp67 cells on mesh inputs such as ``req_data[87]`` (140 ps at SS, 56 ps
at FF), which left that path at -27.1 ps of setup and +63.0 ps of hold at
FF, and setup TNS grew from -0.06 to -0.67 ns although the repair kept a
10 ps setup margin. The first detailed route of ``c4`` was stopped after
nine minutes, and the hold cell trim of dd8aaff was put ahead of it.

The setup repair at the tree still ends on the credit count (-28.0 ps): its
path from ``rsp_ready`` runs through an AND4, NOR2, NAND2 and XNOR2 after the
departure, so synthesis formed the adder with the departure in it again, the
AND-OR select of c388499 notwithstanding.

Sign-off
--------

``make signoff`` ended with ``SIGNOFF OPEN``: 25 checks passed, and every
one that failed is a pending row (slack, clocks, electrical, record). The
whole ``signoff run`` took 60 minutes on 8 cores, beside the views and the
release run.

Passed: size, placement, structure, grid, design, equiv (6 of 6), bench (17
of 17), lvs, coverage, crossings, parasitics, corners, power, macros,
routing, ir, gatesim (24 of 24, the BIST fault-load case on the final
netlist among them), rtl, drc, constrained, sdc, exceptions, mutants,
goals and faults (2 of 2).

.. list-table::
   :header-rows: 1

   * - figure
     - ``c3``
     - ``c4``
   * - setup, registers, func SS
     - -25.3 ps (72 endpoints), from slot 2's tag
     - -17.7 ps (42), from the corrected tag entries into the pending entry
   * - setup, outputs, func SS
     - -0.3 ps on ``wb_data``
     - -20.8 ps on ``wb_data`` (11)
   * - setup, scan_capture SS
     - -25.3 ps (77)
     - -22.3 ps (62), outputs included
   * - hold, functional
     - -30.9 ps SS (135), -24.2 ps TT (147), -24.5 ps FF (287)
     - passes at SS, -2.1 ps TT (2), -14.4 ps FF (22, 21 of them scan inputs)
   * - hold, scan shift
     - -79.7 ps SS (336), -56.1 ps FF (826)
     - -38.3 ps SS (104), -28.8 ps FF (241), mesh inputs only
   * - output hold, scan shift FF
     - -29.0 ps on ``apb_prdata``
     - -11.7 ps on ``apb_prdata`` (12)
   * - register clock slew at TT
     - 82.6 ps on 2 of 13,009 pins
     - 66.8 ps on 36 pins, ``u_req_port.entry_line``
   * - slew, capacitance, fanout
     - slew and capacitance pass; one pin at fanout 33
     - 32 pins over the slew limit at SS (worst 410 ps); capacitance and
       fanout pass
   * - power at TT on the workload; IR drop VDD, VSS
     - 48.8 mW; 1.36%, 2.13%
     - 48.8 mW (22.3 mW in the SRAMs); 1.41%, 2.14%
   * - cells at synthesis, placed; cell area; utilization
     - 70,045, 73,971; 11,130 um2; 54.8%
     - 70,025, 75,051; 11,241 um2; 55.0%
   * - coverage, lines and branches; mutants killed
     - 97.7%, 95.3%; 90%, 95%
     - 97.7%, 95.2%; 93%, 95%

What each class shows:

- The compare paths now start from the other operand, the corrected tag
  entries (``u_tag_lookup.entry``), whose registers close the SRAM read and
  SECDED correction. The early slot 2 tag took 40 ps off its launch, and the
  worst register setup fell by 7.6 ps.
- ``wb_data`` behind the beat select lost 20.5 ps against ``c3``. Its path
  was not read.
- Every functional hold miss at SS is gone, and the fill and writeback
  inputs no longer miss in scan shift. The mesh inputs still do, since the
  repair leaves them out.
- The slew misses are 16 nets, each from a hold delay cell of the repair
  after global routing to an input port buffer, and both ends of each net are
  over the limit. The design rule repair after the hold repair judged them on
  global routes, and the trim before detailed routing does not look at slew.
- The grant synchronizer hangs on a leaf of its own and is no longer the
  worst pin. 36 register clock pins are over 60 ps at TT, the worst on
  ``u_req_port.entry_line[1][20]``. The tree hook holds each leaf under 50
  ps at SS with placement parasitics, and which leaves the routes took over
  the limit was not read.

Own checks
----------

The floorplan and scan targets pass (start utilization 52.2%, placed
54.5%, SLVT 5.8%, 16 chains of 805 to 806 flops, 12,884 flops, one lockup
latch between ``u_req_port.capture_data[9]`` and
``u_apb_regs.apb_prdata[25]``). The scan shift simulation and its variants
with the synchronizer stages and the data inputs unknown pass, and their two
bad cases fail. The four-state reset simulation passes (13 control outputs
known for 240 cycles). The routing bad case fails as it should. The clock
report fails (``build/reports/clock/summary.txt``, functional mode)::

    mode  corner   clock  registers  min ps  max ps  mean ps  skew ps  slew ps  port regs  port worst ps  sram lead ps
    func  slow     clk        12848   343.8   437.1    393.1     93.3     99.7       1986           27.6  39.4 to 61.1
    func  typical  clk        12848   257.6   330.2    293.9     72.7     66.8       1986           29.2  32.6 to 48.2
    func  fast     clk        12848   209.6   274.8    239.0     65.1     49.6       1986           30.6  28.8 to 42.6

It fails on the SRAM lead (13 of 14 macros outside 30 to 40 ps at SS) and
on the register clock slew at TT. The skew includes the compare stage
registers, which are clocked early on purpose. Its bad case fails as it
should.

Views and release run
---------------------

``make views`` built every view from the final database in 12 minutes,
beside the sign-off run. The timing model's own reading of the block, with
no driving cell on the clock port, gave setup -20.77 ps and hold 4.80 ps at
SS, 81.54 and -2.11 ps at TT and 119.89 and -14.44 ps at FF, in line with
sign-off's functional figures. The integration notes give the views and the
model comparison of this run.

``signoff run signoff/llc_bank.toml --release`` (6 cores, beside the
sign-off run) ended with ``SIGNOFF FAIL``: the same 25 checks passed, and
slack, clocks, electrical and record failed, since the release bars allow no
open item.

What this run leaves open
-------------------------

- The hold delay cells at the mesh inputs: the repair after global routing
  overshoots with HB4xp67 cells, and the trim that corrects it does not
  check slew. A repair of the design rules after the trim, or delay cells
  placed at the capture register, was not tried.
- The scan shift hold of the mesh inputs (-38.3 ps), whose capture paths
  have no setup slack for a delay.
- The credit count: the AND-OR select of c388499 did not keep synthesis from
  forming the adder with the departure in it. Keeping the two counts as
  separate nets was not tried.
- ``wb_data`` behind its beat select: read on the final database with the
  flow's constraints and the final SPEF, the select register
  ``u_wb_unit.show_second`` drives a BUFx10 and then a BUFx2 of the
  placement repair with 15 loads (17.9 fF, 166 ps at SS), which sizing
  never raised; that reading gives -9.7 ps against sign-off's -20.8 ps.
- The tag compare from the corrected entries: the same reading shows the
  compare (XNOR2, AND4, NAND3) and the hit decision through 21 cells from
  ``u_tag_lookup.entry[161]`` into ``u_scrubber.correct_state[0]``, -17.7 ps.
