# llc_bank

`llc_bank` is one 64 KiB bank of an error-tolerant last-level cache: 128 sets
of eight 64-byte ways with MESI state, SECDED on every array, a fault map of
retired lines and disabled ways, and up to 16 spare lines that take over lines
whose corrected errors pass a threshold. It is built in ASAP7 at 1.067 GHz
(0.937 ns) with 14 SRAM macros, a patrol scrubber, APB configuration, and
production test through an IEEE 1149.1 TAP (March C- memory BIST and 16 scan
chains).

<img src="runs/route_t1.png" width="320" alt="routed layout of run t1">

*Run `t1` after detailed routing: data macros in MY/R0 pairs along the south
edge, tag and spare macros in the north band, signal wires in colour.*

## Targets and results

The design is not signed off. No run has given SIGNOFF PASS, and every miss
stands in `signoff/pending` with its best figure. No release has been made.

Run `c1` is the last complete `make signoff`: a fresh clone of commit
87e8011 (RTL 340557e) built to a routed GDS in 3 h 28 min, then the whole
`signoff run` in 66 minutes and the own checks (runs/route_c1.rst). It
ended `SIGNOFF OPEN` with slack, clocks, electrical and record open. Run
`t1` is `c1`'s placement with the core clock tree of flow/clock_tree.py,
routed and judged by `signoff run --only` slack, clocks, electrical, equiv,
lvs, gatesim, routing and drc, and by the own clock report
(runs/cts_t1.rst). Run `c2`, the current RTL and flow, reached global
routing only (runs/flow_c2.rst). The RTL has changed since `c1` and `t1`
(see Status).

| target | specification | `c1` | `t1` |
|---|---|---|---|
| read bandwidth, sustained hits with the scrubber on | at least 34.0 GB/s | 34.12 GB/s (signoff `bench`) | -- |
| read-hit latency, first beat | at most 8 cycles | 7 cycles, both slot phases | -- |
| March C- through the TAP | at most 25,000 cycles | 22,778 cycles, also on the final netlist (`gatesim`) | -- |
| cells | about 50,000 (limit 100,000) | 69,416 at synthesis, 77,854 routed without fill and taps | -- |
| setup slack, every mode and corner | not negative | -22.8 ps scan_capture SS (453 endpoints) | -37.8 ps scan_capture SS (240 endpoints), -31.1 ps func |
| hold slack, functional modes | not negative | -72.9 ps func SS (1,189 endpoints) | -20.6 ps func SS (9 endpoints), -13.3 ps FF (170) |
| hold slack, scan shift | not negative | -119.4 ps (896 endpoints) | -67.6 ps (113 endpoints) |
| port registers from the mean clock arrival | within 46 ps at every corner | 85.3 ps at SS | pass at every corner (signoff `clocks`); 43.0 ps at SS by the own clock report |
| core clock insertion and skew at SS | about 350 ps and 60 ps (closure aim) | mean 598 ps, skew 184 ps (own clock report) | mean 388 ps, skew 85 ps |
| clock slew | at most 60 ps at TT | 62.7 ps on 12 pins | 349.8 ps behind the APB register gate, 62.7 ps on the core clock, 64 pins over |
| SRAM clock lead | 30 to 40 ps | 11.0 to 64.4 ps at SS | 32.9 to 55.9 ps at SS, 17.7 to 32.9 ps at FF |
| slew | Liberty's limit | 108 pins over at SS | 111 pins over at SS |
| routing | no signal above M7, clean | 0 overflow, 0 markers | 0 overflow, 0 markers |
| power, static IR drop | drop at most 2.4% per rail | 54.2 mW at TT; VDD 1.41%, VSS 2.14% (SRAM power from Liberty only: estimates) | -- |
| DRC, LVS, equivalence | clean | `drc`, `lvs`, `equiv`, `rtl`, `gatesim` pass | `drc`, `lvs`, `equiv`, `gatesim`, `routing` pass |
| coverage | 90% of lines and branches | 97.6% and 95.1% | -- |

The figures of `c1`'s slack are those judged again with the scan shift
constraints of commit 1a3a2af, which `t1`'s checkout has as well. SRAM
timing rests on the kit's typical-only views, so the slack figures are
estimates where paths touch a macro.

## Status

Closed: the RTL of every unit at full size, the testbench (twelve runs, all
passing on the RTL and, in run `c1`, on the synthesized and the routed
netlist), the protocol models and the reference model, the constraints of
the four modes, the flow from synthesis to a routed GDS on a fixed outline
(the 279.738 um square of `c1`), the core clock distribution of
flow/clock_tree.py (its targets are open, below), the scan chains with their port buffers and lockup latch, the hand-off views
(`make views`, checked on `c1`), the test note, and the project's own
checks, each seen to fail on a bad input.

The RTL changed after the freeze for two findings, each with a bench test
that failed on the frozen RTL: a deferred response no longer raises a
tag-loss flag left over from an earlier lookup (design review R28), and the
patrol now visits, corrects, counts and retires the spare entries (R29 to
R34). The bench, coverage and mutants pass on the new RTL. Its synthesis and
placement pass the checks of continuous integration.

Open: timing closure. Setup misses by up to 37.8 ps on the mesh request
ports, hold by up to 67.6 ps in scan shift, the slew limit on about 100
pins, and the SRAM clock lead, which scales with the corner (on `t1` the
lead at TT was 0.69 to 0.76 and at FF 0.53 to 0.63 of that at SS), so that
no buffer delay gives 30 to 40 ps at all three corners. The current commit's flow (the clock tree
with the APB and TAP gate nets built, 36 um leaves, a fanout limit of 32
and 20% slew margins) has not been routed.

## Using the repository

`make test` is the test command, which continuous integration runs through
`.ci/run`. It runs two groups side by side. The function checks (one
`signoff run --only lock,design,bench,coverage,mutants`, the unit tests and
the models' tests) run in the background on 8 cores while the flow goes
through synthesis, floorplan and global placement on 7. The checks of the
placed design then run five at a time: the flow and mode checks, the
floorplan check and its bad case, the scan shift simulation and its broken
chain, and `signoff run --early`. Every line carries its group's name, and
the target fails if either group fails. Run `ci-measure`, a clean clone on
this machine under load from other flow jobs and cut to 8 threads, took 35
minutes against 60 for the same parts in series. Global placement alone
takes about 16 minutes, so the 20-minute aim is not met.

`make signoff` builds to GDS, runs the whole sign-off and then `make
own-checks`: the floorplan and scan targets (scripts/check_floorplan.py),
the scan shift and four-state reset simulations on the final netlist with
their failing cases, and the clock report (scripts/clock_report.py), which
also fails on a broken tree. `make views` writes the hand-off views from the
final database (doc/integration.rst). `make mbist-tck` and the BIST bad
cases in tests/bist_faults.mk run by hand (doc/test_note.rst). `make eco`
runs the ECO rounds on a routed variant; its one run, `e1`, was rejected
(runs/eco_e1.rst). On this machine the flow takes about 3.5 hours and the
whole sign-off about an hour at 12 cores.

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
