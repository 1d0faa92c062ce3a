# llc_bank

`llc_bank` is one 64 KiB bank of an error-tolerant last-level cache: 128 sets
of eight 64-byte ways with MESI state, SECDED on every array, a fault map of
retired lines and disabled ways, and up to 16 spare lines that take over lines
whose corrected errors pass a threshold. It is built in ASAP7 at 1.067 GHz
(0.937 ns) with 14 SRAM macros, a patrol scrubber, APB configuration, and
production test through an IEEE 1149.1 TAP (March C- memory BIST and 16 scan
chains).

<img src="runs/route_c7.png" width="320" alt="routed layout of runs c7 and c8">

*Run `c8` (the same picture as run `c7`'s, byte for byte) after the ECO
stage's detailed routing: data macros in MY/R0 pairs along the south edge,
tag and spare macros in the north band, signal wires in colour.*

## Targets and results

**Signed off by `signoff`, with one own check open.** Run `c8`
(runs/flow_c8.rst) is a fresh clone of commit cf45717 on an empty build
folder, built through every stage with `make cts FLOW_CORES=8` and `make
signoff FLOW_CORES=12 SIGNOFF_CORES=12`. Sign-off ended `SIGNOFF PASS
llc_bank: 30 passed`, with `lock` passing (the clone lay beside the locked
limits) and `record` finding all 18 figures equal to run `c7`'s, and a
release run (`--release`) of it also ended `SIGNOFF PASS llc_bank: 30
passed`. Every stage figure that the records of runs `c4` and `c7` give
came out the same, and so did the layout picture, byte for byte.

Run `c9` (runs/flow_c9.rst) is the same clone at commit 317b076, whose
threshold voltage session works to a 10 ps setup margin: `make signoff`
rebuilt that session and the final stage, and sign-off ended `SIGNOFF PASS
llc_bank: 29 passed` (`record` renewed, so not compared), with the worst
setup at +5.9 ps in func, +7.9 ps in mbist and +0.48 ps in scan_capture.
Its release run at commit a936189 ended `SIGNOFF PASS llc_bank: 30 passed`
with `lock` passing and `record` equal (18 of 18), and that commit is
tagged `v1.2` (release 1.2).
In both runs every own check passed except the clock report, which fails on
the SRAM clock lead alone (below, and its row in signoff/pending), so the
target exits with an error.

Run `c7` (runs/flow_c7.rst) had been release 1.0's routed database (run
`c4`, commit dd8aaff, tag `v1.0`) through the ECO stage of commit 9f77ab9;
at commit 01c1191 its `make signoff` ended `SIGNOFF PASS llc_bank: 29
passed`, and its release run (`signoff run signoff/llc_bank.toml
--release`, in a clone beside the locked limits) `SIGNOFF PASS llc_bank: 30
passed`. Commit 01c1191 is tagged `v1.1` (release 1.1).

Release 1.0 (`c4`, a fresh clone through `make signoff`, `make views` and
`signoff run signoff/llc_bank.toml --release`, runs/flow_c4.rst) had ended
`SIGNOFF OPEN` with slack, clocks, electrical and record open. Since commit
f021be1 the flow adds an ECO stage on the routed database (below), and
`make final` runs it by default. `make views` rebuilt the hand-off views
from `c7`'s final database and passed its own view checks.

| target | specification | run `c4` (release 1.0) | run `c9` (commit 317b076; its stages before the threshold voltage session are `c8`'s, built at cf45717 in one fresh clone) |
|---|---|---|---|
| read bandwidth, sustained hits with the scrubber on | at least 34.0 GB/s | 34.12 GB/s (signoff `bench`) | 34.12 GB/s (signoff `bench`) |
| read-hit latency, first beat | at most 8 cycles | 7 cycles, both slot phases | 7 cycles (signoff `bench`) |
| March C- through the TAP | at most 25,000 cycles | 22,779 core cycles, also on the final netlist (`gatesim`, 24 of 24); 1,069 `tck` cycles | `gatesim` 24 of 24 on its final netlist |
| cells | about 50,000 (the limits allow 100,000) | 70,025 at synthesis, 63,509 logic cells without buffers and ties; 75,051 placed | 70,011 in signoff's synthesis count; 76,936 placed |
| setup slack, every mode and corner | not negative | -17.7 ps on registers (func SS, 42 endpoints); -20.8 ps on `wb_data` (11); -22.3 ps scan_capture | passes; worst +0.48 ps (scan_capture SS, `rsp_ready` into `u_rsp_port.credits[2]`), func +5.9 ps, mbist +7.9 ps (`c8`: +0.03 ps in all three) |
| hold slack, functional modes | not negative | passes at SS; -2.1 ps TT (2 endpoints), -14.4 ps FF (22) | passes at every corner, worst +6.0 ps (FF) |
| hold slack, scan shift | not negative | -38.3 ps SS (104 endpoints), -28.8 ps FF (241), on the mesh inputs | passes at every corner (worst hold of all modes +3.0 ps) |
| port registers from the mean clock arrival | within 46 ps at every corner | pass at every mode and corner (signoff `clocks`) | at most 29.0 ps (signoff `clocks`, 38 of 38) |
| clock slew | at most 60 ps at TT | 66.8 ps on 36 of 13,009 register clock pins | 46.2 ps (signoff `clocks`) |
| SRAM clock lead | 30 to 40 ps | 39.4 to 61.1 ps at SS, 28.8 to 42.6 ps at FF (own clock report); 13 of 14 macros outside at SS | 39.5 to 60.7 ps at SS, 28.9 to 42.3 ps at FF (own clock report); 13 of 14 macros outside at SS |
| slew, capacitance, fanout | Liberty's limits; fanout at most 32 | 32 pins over the slew limit at SS (worst 410 ps); capacitance and fanout pass | pass at every mode and corner |
| routing | no signal above M7, clean | 0 overflow, 0 router violations; `routing`, `drc`, `lvs` pass | 0 router and 0 DRC violations; `routing`, `drc`, `lvs` pass |
| power, static IR drop | drop at most 2.4% per rail | 48.8 mW at TT on the workload; VDD 1.41%, VSS 2.14% | 48.9 mW at TT on the workload; VDD 1.43%, VSS 2.16% |
| equivalence, RTL checks | clean | `equiv` 6 of 6, `rtl` pass | the same |
| coverage, mutants | 90% of lines and branches | 97.7% and 95.2%; mutants 93% and 95% killed | the same RTL: `coverage` and `mutants` pass |
| die area | at most 78,300 um2 (goal) | 78,253 um2, utilization 55.0% | 78,253 um2, placed utilization 54.8% (own check) |

SRAM timing rests on the kit's typical-only views, so the slack figures are
estimates where paths touch a macro, and so are the power and IR figures.

### ECO stage on the routed database (runs `c5` to `c9`)

`make final` adds an ECO stage after detailed routing (flow/eco.tcl,
flow/eco_setup.tcl; `LLC_ECO=0` leaves it out and builds release 1.0's
stages). It first takes off tck's root the ten delay buffers that the tree
builder left there, which delayed every chain register by 230 ps at SS in
shift. Judged on the extracted routes, it then swaps threshold voltages on
setup misses, puts a buffer beside each delay cell that drives a slow net,
repairs design rules, setup and hold, puts stronger clock gates on slow
leaves, and adds delay cells for the scan shift hold needs where the
functional setup slack pays for them. It reads the scan shift needs with
the kit's clock gate condition dropped from the libraries, as sign-off
does, since otherwise OpenSTA leaves every gated register untimed in that
mode. It then routes the whole design again, writes the database, and a
last session swaps threshold voltages on the paths of the routed database
under a 10 ps setup margin (since commit 317b076, run `c9`; before it, on
the misses alone), sparing a cell on a port or macro path whose hold at FF
would fall below 30 ps.

Its first full run, `c5` (runs/flow_c5.rst), broke `routing`, `drc` and
`lvs`: the session extracted the new routes before writing its database,
and the extraction dropped the router's min area patches from every wire.
`c6` writes the database first, and all three pass. `c7` adds the test
clock and clock gate changes and closes every timing item, and `c9` the
setup margin.

## Status

Closed: every unit's RTL at full size, the testbench and its figures, the
protocol and reference models, the constraints of the four modes, the flow
from synthesis to GDS on the fixed outline, the core clock distribution,
the scan chains and memory BIST, the hand-off views (`make views`), the
integration notes and the test note, and the project's own checks, each seen
to fail on a bad input.

Open, with their causes read on `c7` to `c9` (the default flow):

- The SRAM clock lead lies above 40 ps at SS on 13 of 14 macros, which
  fails the own clock report. The lead scales with the corner (39.5 ps at SS
  is 28.9 ps at FF on the same macro), so no added delay gives 30 to 40 ps
  at all three. Three read paths also use their lead: a probe on `c7` with
  sign-off's extraction and constraints read 5.9 to 12.3 ps of setup on
  them at SS, less than their lead above 40 ps (not measured again on
  `c9`, whose threshold voltage session may have sped them up).
- The worst setup slack is +0.48 ps, on `rsp_ready` into
  `u_rsp_port.credits[2]` in scan_capture (run `c9`). Its cells are all
  SLVT, its capture register is clocked 52 ps before the register that the
  input budget counts from, and the derates on the capture gate and test
  clock mux cost it 7.6 ps more than in func (+9.1 ps there). A later clock
  on that register or a retimed credit count would close it.
- The tree builder's delay chain on tck's root is taken out by the ECO
  stage, not by the clock tree stage, where it belongs; that change would
  rebuild every stage from the tree on.
- `runs/signoff.csv` holds run `c9`'s figures (`--record`). The whole
  sign-offs of `c7` at 01c1191 and of `c8` compared equal with `c7`'s
  record (18 of 18).
- Three mutants survive the bench (doc/spec.rst, Verification figures).
  One shows at no port, and the project's unit tests fail on the faults of
  the other two (sign-off's `faults` check, 4 of 4 with them).

## Building

`make test` is the test command, which continuous integration runs through
`.ci/run`. It runs the function checks (`signoff run --only
lock,design,bench,coverage,mutants,faults`, the unit tests and the models' tests)
on 8 cores beside the flow through global placement on 7, and then the
checks of the placed design five at a time. Continuous integration passed
the last two landings in 1,519 s and 2,085 s (25 and 35 minutes) against the
20-minute aim, on the machine before this one. On the present machine a
`.ci/run` of commit cf45717 in a fresh clone with an empty HOME passed in
837 s (14 minutes): the function checks ended after 331 s, the flow reached
placement after 602 s, and the checks of the placed design ended at 831 s.

`make signoff` builds to GDS, runs the whole sign-off and then `make
own-checks` (floorplan and scan targets, the scan shift and four-state reset
simulations on the final netlist, and the clock report, each with its
failing case). `make views` writes the hand-off views from that final
database. On the present machine, run `c8` took 2 h 10 min from synthesis
to GDS on 8 threads up to the clock tree and 12 after it (detailed routing
34 minutes, the ECO stage 52, 40 of them in routing the whole design
again), the whole sign-off 28 minutes on 12 cores, and the own checks 8
minutes four at a time (`OWN_CHECK_JOBS`); `make signoff` took 143 minutes.
On the machine before, run `c4` took 2 h 25 min of stage time from
synthesis to GDS, `c7`'s ECO stage 78 minutes and its whole sign-off 47 to
50 minutes.

Required tools: the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, Python 3
with pytest, rumur, and xvfb for the layout pictures. Build results go to
`build/`.

## Documents

- doc/spec.rst: LLC bank specification
- doc/interface.rst: LLC bank interface (ports and registers)
- doc/design_review.rst: Design review
- doc/integration.rst: Integration notes
- doc/test_note.rst: Test note (scan chains and memory BIST)
- model/README.rst: Protocol models
- runs/index.rst: the runs and their records
