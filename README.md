# llc_bank

`llc_bank` is one 64 KiB bank of an error-tolerant last-level cache: 128 sets
of eight 64-byte ways with MESI state, SECDED on every array, a fault map of
retired lines and disabled ways, and up to 16 spare lines that take over lines
whose corrected errors pass a threshold. It is built in ASAP7 at 1.067 GHz
(0.937 ns) with 14 SRAM macros, a patrol scrubber, APB configuration, and
production test through an IEEE 1149.1 TAP (March C- memory BIST and 16 scan
chains).

<img src="runs/cts_s2.png" width="320" alt="placement density of run s2">

*Run `s2` after the clock tree: data macros in MY/R0 pairs along the south
edge, tag and spare macros in the north band, placement density in colour.*

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| read bandwidth, sustained hits with the scrubber on | at least 34.0 GB/s | 34.12 GB/s | bench `test=workload`, 39a022e |
| read-hit latency, first beat | at most 8 cycles | 7 cycles, both slot phases | bench `test=latency`, 39a022e |
| March C- through the TAP | at most 25,000 cycles | 22,778 cycles | bench `test=mbist`, 39a022e |
| cells | about 50,000 (limit 100,000) | 69,561 at synthesis (signoff `size` passes) | `s2`, 8a49e2d (SPARE_LINES chosen in runs/spare_lines.rst) |
| placed setup slack at SS (func, scan_capture, mbist) | no worse than -47 ps | -2.9 ps (TNS -11 ps), hold +0.25 ps | `p2`, 39a022e, runs/place_p2.rst |
| setup and hold slack after the clock tree, func at SS | not negative | setup -95.5 ps (TNS -8.6 ns), hold -96.3 ps, flow's own figures | `s2`, 8a49e2d, runs/cts_s2.rst |
| port registers from the mean clock arrival | within 46 ps at every corner | -110 ps (SS), -88 ps (TT), -77 ps (FF) | `s2` clock report, runs/cts_s2.rst |
| clock slew | at most 60 ps at TT | 119 ps | `s2` clock report |
| SRAM clock lead | 30 to 40 ps | 21 to 60 ps at SS | `s2` clock report |
| scan chains | 16, lengths within 2% | 800 to 801 flops, 0.12%, shift simulation passes | `s2` placed netlist, doc/test_note.rst |
| SLVT share | at most 35% | 4.0% placed | `s2` |
| outline | square, 52% starting utilization | 279.8 um die, 52.1% (53.4% placed) | `s2` |
| global routing | no overflow, signals on M2 to M7 | 0 overflow, 13.7% of the tracks | `s2q` |
| detailed routing, GDS, static IR drop, power, DRC, LVS | see the specification | not reached in this pass | -- |

## Status

Closed: the RTL of every unit at full size, the testbench (twelve runs, all
passing on the RTL and on the synthesized netlist of run `s2` from three
random starts and from all ones), the protocol models and the reference
model, the constraints of the four modes, the flow through placement on the
designed floorplan with its checks, the 16 scan chains stitched by placement,
and the project's own checks (scan shift simulation, four-state reset
simulation, clock report, floorplan and scan targets), each seen to fail on a
bad input. The benches catch 28 of 30 mutants drawn over all modules and 19
of 20 in control logic; RTL coverage passes (signoff `coverage`, in CI).

Open: timing after the clock tree. Run `s2` misses setup by about 100 ps
after repair, on paths that ideal clocks hid at placement (runs/cts_s2.rst),
and its tree leaves the register clock gates about 300 ps early. The RTL is
not frozen. Detailed routing, the GDS and the whole sign-off were not reached
in this pass: run `s2q` (the `s2` tree before repair, globally routed without
overflow) ended its first detailed routing pass with 28,598 violations and
was stopped. Signoff's size, gatesim (synthesized netlist), early, equiv,
structure and crossings checks were run on the databases before routing
(runs/cts_s2.rst); equiv found a register cut off by the tree hook's scan
port gating, which is fixed in the hook but not yet rebuilt.
`signoff/pending` lists the slack, clock and equiv misses with their
figures. The design is not signed off.

## Using the repository

`make test` is the test command (continuous integration runs it through
`.ci/run`): sign-off's lock, design, bench, coverage and mutants checks, the
four-state reset simulation on the RTL, the capture clock controller test,
the models' unit tests, the flow through global placement with its checks
and the floorplan check (also shown failing on a bad floorplan), the scan
shift simulation through every chain of the placed netlist (also shown
failing on a broken chain), and `signoff run --early` on the placed
database. `make model` runs the protocol models with rumur. `make signoff`
builds to GDS, runs the whole sign-off and then `make own-checks`: the
floorplan and scan targets, SLVT share and utilization
(scripts/check_floorplan.py), the scan shift and four-state reset
simulations on the final netlist, and the clock report (skew, insertion
delay, port registers and SRAM lead for every clock, mode and corner,
scripts/clock_report.py), with its failing case. Use `make -k own-checks` to
see every result when one fails.

Required tools: the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, Python 3
with pytest, and rumur. Build results go to `build/`.

## Documents

- doc/spec.rst: LLC bank specification
- doc/interface.rst: LLC bank interface (ports and registers)
- doc/design_review.rst: Design review
- doc/integration.rst: Integration notes
- doc/test_note.rst: Test note (scan chains and memory BIST)
- model/README.rst: Protocol models
- runs/index.rst: the runs and their records
