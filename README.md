# llc_bank

`llc_bank` is one 64 KiB bank of an error-tolerant last-level cache: 128 sets
of eight 64-byte ways with MESI state, SECDED on every array, a fault map of
retired lines and disabled ways, and up to 16 spare lines that take over lines
whose corrected errors pass a threshold. It is built in ASAP7 at 1.067 GHz
(0.937 ns) with 14 SRAM macros, a patrol scrubber, APB configuration, and
production test through an IEEE 1149.1 TAP (March C- memory BIST and 16 scan
chains).

<img src="runs/place_p2.png" width="320" alt="placement density of run p2">

*Placement of run `p2`: data macros in MY/R0 pairs along the south
edge, tag and spare macros in the north band, placement density in colour.*

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| read bandwidth, sustained hits with the scrubber on | at least 34.0 GB/s | 34.12 GB/s | bench `test=workload`, 39a022e |
| read-hit latency, first beat | at most 8 cycles | 7 cycles, both slot phases | bench `test=latency`, 39a022e |
| March C- through the TAP | at most 25,000 cycles | 22,778 cycles | bench `test=mbist`, 39a022e |
| cells | about 50,000 (limit 100,000) | 67,857 at synthesis | `p2`, 39a022e (SPARE_LINES chosen in runs/spare_lines.rst) |
| placed setup slack at SS (func, scan_capture, mbist) | no worse than -47 ps | -2.9 ps (TNS -11 ps), hold +0.25 ps | `p2`, 39a022e, runs/place_p2.rst |
| SLVT share | at most 35% | 6.8% | `p2` |
| outline | square, 52% starting utilization | 277 um square, 52% (54% placed) | `p2` |
| static IR drop, clock tree, routing, DRC, LVS, power | see the specification | not run yet | -- |

## Status

Closed: the RTL of every unit at full size, the testbench (twelve runs, all
passing on the RTL), the protocol models and the reference model, the
constraints of the four modes, and the flow through placement on the
designed floorplan, with its checks.

Open: the scan chains are not stitched; clock tree, routing, GDS and the whole
sign-off have not been run; the benches catch 22 of 30 mutants drawn over all
modules, below the bar of 26 (listed in `signoff/pending`). RTL line and
branch coverage is 97.6% and 94.9% (signoff coverage on commit f5948d6,
passing; not yet in CI). The design is not signed off.

## Using the repository

`make test` is the test command (continuous integration runs it through
`.ci/run`): sign-off's lock, design and bench checks, the project's unit
tests, the flow through global placement with its checks and the floorplan
check (also shown failing on a bad floorplan), and `signoff run --early` on
the placed database. `make model` runs the protocol models with rumur.
`make signoff` builds to GDS and runs the whole sign-off.

Required tools: the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, Python 3
with pytest, and rumur. Build results go to `build/`.

## Documents

- doc/spec.rst: LLC bank specification
- doc/interface.rst: LLC bank interface (ports and registers)
- doc/design_review.rst: Design review
- doc/integration.rst: Integration notes
- model/README.rst: Protocol models
- runs/index.rst: the runs and their records
