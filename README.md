# llc_bank

`llc_bank` is one 64 KiB bank of an error-tolerant last-level cache: 128 sets
of eight 64-byte ways with MESI state, SECDED on every array, a fault map of
retired lines and disabled ways, and up to 16 spare lines that take over lines
whose corrected errors pass a threshold. It is built in ASAP7 at 1.067 GHz
(0.937 ns) with 14 SRAM macros, a patrol scrubber, APB configuration, and
production test through an IEEE 1149.1 TAP (March C- memory BIST and 16 scan
chains).

<img src="runs/route_c3.png" width="320" alt="routed layout of run c3">

*Run `c3` after detailed routing: data macros in MY/R0 pairs along the south
edge, tag and spare macros in the north band, signal wires in colour.*

## Targets and results

The design is not signed off. No run has given SIGNOFF PASS, and every miss
stands in `signoff/pending` with its best figure. No release has been made.

Run `c3` is the last complete `make signoff`: a fresh clone, built through
the clock tree at commit 14df6c9 and from global routing on at commit
eb81b87 (the commits between change no input of the earlier stages), routed
in 1 h 02 min, then the whole `signoff run` in 56 minutes and the own checks
(runs/flow_c3.rst). Its verdict was `SIGNOFF FAIL`: the fault case
`unreset_response_valid` no longer applied to the retimed response port.
Commit cfb16f7 renews that patch, and `signoff run --only faults` then
passes 2 of 2; with it, every other failure is an open item (slack, clocks,
electrical, record).

| target | specification | `c3` |
|---|---|---|
| read bandwidth, sustained hits with the scrubber on | at least 34.0 GB/s | 34.12 GB/s (signoff `bench`) |
| read-hit latency, first beat | at most 8 cycles | 7 cycles, both slot phases |
| March C- through the TAP | at most 25,000 cycles | 22,779 cycles, also on the final netlist (`gatesim`, 24 of 24) |
| cells | about 50,000 (the limits allow 150,000) | 70,045 at synthesis, 63,542 without buffers and ties; 73,971 placed |
| setup slack, every mode and corner | not negative | -25.3 ps func SS (72 endpoints), `miss_alloc_tag` into the tag write entry |
| hold slack, functional modes | not negative | -30.9 ps func SS (135 endpoints), -24.5 ps FF (287), on the fill and request inputs |
| hold slack, scan shift | not negative | -79.7 ps SS (336 endpoints), on the fill and request inputs |
| port registers from the mean clock arrival | within 46 ps at every corner | pass at every mode and corner (signoff `clocks`) |
| core clock insertion and skew at SS | about 350 ps and 60 ps (closure aim) | mean 413.1 ps, skew 68.9 ps (own clock report, routed) |
| clock slew | at most 60 ps at TT | 82.6 ps on 2 of 13,009 pins (the core clock controller's grant synchronizer) |
| SRAM clock lead | 30 to 40 ps | 36.2 to 66.1 ps at SS, 26.8 to 43.3 ps at FF (own clock report); 13 of 14 macros outside at SS |
| slew, capacitance, fanout | Liberty's limits; fanout at most 32 | slew and capacitance pass; one pin at fanout 33 |
| routing | no signal above M7, clean | 0 overflow, 0 router violations; `routing`, `drc`, `lvs` pass |
| power, static IR drop | drop at most 2.4% per rail | 48.8 mW at TT on the workload; VDD 1.36%, VSS 2.13% (SRAM power from Liberty only: estimates) |
| equivalence, RTL checks | clean | `equiv` 6 of 6, `rtl` 7 of 7 |
| coverage, mutants | 90% of lines and branches | 97.7% and 95.3%; mutants 90% and 95% killed |
| die area | at most 78,300 um2 (goal) | 78,253 um2, core utilization 54.8% |

SRAM timing rests on the kit's typical-only views, so the slack figures are
estimates where paths touch a macro.

## Status

Closed: the RTL of every unit at full size, the testbench (every run passes
on the RTL, signoff `bench` 17 of 17, and in run `c3` on the routed netlist,
`gatesim` 24 of 24), the protocol
models and the reference model, the constraints of the four modes, the flow
from synthesis to a routed GDS on a fixed outline (the 279.738 um square),
the core clock distribution of flow/clock_tree.py, the scan chains with
their port buffers and lockup latch, the hand-off views (`make views`, built
on `c3`; the integration notes still quote run `c1`), the test note, and the
project's own checks, each seen to fail on a bad input.

Since run `c1` the RTL has changed for two findings, each with a bench test
that failed on the frozen RTL (design review R28 to R34), and for timing:
the writeback and response ports no longer let their ready inputs enable
the 256 data registers, and a slot's error events are registered once more
(runs/flow_c3.rst).

Open, with the causes read on `c3`:

- Setup: the tag write entry at compare (`miss_alloc_tag` through the hit
  decision into the pending write entry), -25.3 ps.
- Hold: the fill and request inputs into their capture registers, whose
  clocks arrive late against the mean that the port budgets count from; in
  scan shift the same inputs miss by up to 79.7 ps. The ECO stage
  (`make eco`) is meant for these. On `c3`'s routed database (run `c3e`)
  it closed hold in its own reading but left setup at -88.1 ps after
  routing, and it is not in the flow (runs/eco_c3e.rst).
- Clocks: 2 clock pins over the slew limit at TT, an insertion of 413 ps
  at SS against the 350 ps aim, and an SRAM clock lead above 40 ps, whose
  taps reached their smallest buffer. The lead also scales with the corner
  (on `t1` the lead at TT was 0.69 to 0.76 and at FF 0.53 to 0.63 of that at
  SS), so no buffer delay gives 30 to 40 ps at all three corners.
- One buffer drives 33 loads against the fanout limit of 32.
- `runs/signoff.csv` still holds run `c1`'s figures, so `record` fails.
- Three mutants survive the bench (doc/spec.rst, Verification figures).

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
minutes against 60 for the same parts in series, and continuous integration
passed the previous landing in 1,587 s (26 minutes). Global placement alone
takes about 10 to 16 minutes, so the 20-minute aim is not met.

`make signoff` builds to GDS, runs the whole sign-off and then `make
own-checks`: the floorplan and scan targets (scripts/check_floorplan.py),
the scan shift and four-state reset simulations on the final netlist with
their failing cases, and the clock report (scripts/clock_report.py), which
also fails on a broken tree. `make views` writes the hand-off views from the
final database (doc/integration.rst). `make mbist-tck` and the BIST bad
cases in tests/bist_faults.mk run by hand (doc/test_note.rst), as does
`make migrate-release-bad`, the bench on a mutant that frees the wrong
error-table entry. `make eco` runs the ECO rounds on a routed variant; its
runs `e1`, `t1e` and `c3e` were rejected (runs/eco_e1.rst,
runs/eco_t1e.rst, runs/eco_c3e.rst). On
this machine run `c3` took about 2 h 15 min from synthesis to GDS (6 threads
to the tree, 12 after) and the whole sign-off 56 minutes at 8 cores.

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
