# llc_bank

`llc_bank` is one 64 KiB bank of an error-tolerant last-level cache: 128 sets
of eight 64-byte ways with MESI state, SECDED on every array, a fault map of
retired lines and disabled ways, and up to 16 spare lines that take over lines
whose corrected errors pass a threshold. It is built in ASAP7 at 1.067 GHz
(0.937 ns) with 14 SRAM macros, a patrol scrubber, APB configuration, and
production test through an IEEE 1149.1 TAP (March C- memory BIST and 16 scan
chains).

<img src="runs/route_s3.png" width="320" alt="routed layout of run s3">

*Run `s3` after detailed routing: data macros in MY/R0 pairs along the south
edge, tag and spare macros in the north band, signal wires in colour.*

## Targets and results

Run `s3` is the first to reach a routed GDS and a whole `signoff run` (every
check, four modes, three corners). It routes the placement of `s2` (RTL of
commit 8a49e2d) with the flow of commit b1dc448; the sign-off and the
project's own checks ran on a checkout of commit 0da153e, whose RTL is the
same (runs/route_s3.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| read bandwidth, sustained hits with the scrubber on | at least 34.0 GB/s | 34.12 GB/s | bench `test=workload`, 39a022e |
| read-hit latency, first beat | at most 8 cycles | 7 cycles, both slot phases | bench `test=latency`, 39a022e |
| March C- through the TAP | at most 25,000 cycles | 22,778 cycles; passes on the final netlist (signoff `gatesim`) | bench `test=mbist`, 39a022e; `s3` |
| cells | about 50,000 (limit 100,000) | 69,561 at synthesis (signoff `size` passes), 91,707 routed without fill and taps | `s3`, 8a49e2d |
| placed setup slack at SS | no worse than -47 ps | -5.0 ps after placement repair (TNS -14 ps) | `f3`, flow of 0da153e, runs/flow_f3.rst |
| setup slack, every mode and corner | not negative | -96.5 ps func SS (198 endpoints, -2.74 ns), signoff `slack` | `s3`, runs/route_s3.rst |
| hold slack, every mode and corner | not negative | -87 ps func FF (780 endpoints); -794 ps scan_shift SS at a TAP synchronizer | `s3` |
| port registers from the mean clock arrival | within 46 ps at every corner | -112 ps (SS), -92 ps (TT), -80 ps (FF) | `s3` clock report |
| clock slew | at most 60 ps at TT | 103 ps | `s3` clock report |
| SRAM clock lead | 30 to 40 ps | 23 to 64 ps at SS, 22 to 47 ps at FF | `s3` clock report |
| scan chains | 16, lengths within 2% | 800 to 801 flops, shift simulation passes on the final netlist | `s3` |
| SLVT share | at most 35% | 5.3% of the logic cells | `s3` |
| outline | square, 52% starting utilization | 279.8 um die, 52.1% (56.3% routed) | `s3` |
| routing | no signal above M7, clean | 0 overflow (14.6% of the tracks), 0 router markers after 7 iterations | `s3` |
| power, static IR drop | drop at most 5% | signoff `power` and `ir` pass from the bumps of the plan (SRAM power is an estimate) | `s3` |
| DRC, LVS, routing, routed netlist against synthesis | clean | signoff `drc`, `lvs`, `routing`, `equiv` and `gatesim` pass | `s3` |

In the whole sign-off of `s3`, lock, size, placement, structure, design,
grid, bench, crossings, coverage, lvs, parasitics, power, corners, macros,
gatesim, ir, routing and drc passed, equiv proved all six of its items (its seventh asked
for the old equiv row of `signoff/pending` to go, which is done), slack is open with the misses in
`signoff/pending`, and electrical failed on test nets (also listed there).
The checks rtl, clocks, sdc, constrained, exceptions, goals, faults, record
and mutants had not finished when this pass ended, so that run has no
verdict line; the bench-side checks among them pass in CI on the same RTL.


## Status

Closed: the RTL of every unit at full size, the testbench (twelve runs, all
passing on the RTL and, in run `s3`, on the synthesized and the routed
netlist from three random starts and from all ones), the protocol models and
the reference model, the constraints of the four modes, the flow from
synthesis to a routed GDS on the designed floorplan, the 16 scan chains
stitched by placement with their ports gated by the scan enable, and the
project's own checks (scan shift simulation, four-state reset simulation,
clock report, floorplan and scan targets), each seen to fail on a bad input.
The benches catch 28 of 30 mutants drawn over all modules and 19 of 20 in
control logic; RTL coverage passes (signoff `coverage`, in CI).

Open: timing and the clock tree. Run `s3` misses setup by 96.5 ps and hold
by 87 ps in the functional mode, hold in scan shift, port register skew,
clock slew and the SRAM lead, and 150 clock pins break the slew limit at
the test clock mux of each root (listed in `signoff/pending` with their
figures). The flow changes that followed it (scan gating in the stitcher,
placement repair, a root buffer moved onto the clock gate tree, the
response register kept off the clock gates) and two RTL timing fixes have
not yet been taken through routing. Run `s5` carries them and reached
-35.4 ps of setup after the tree (against -95.5 ps), with the response
register gone from the misses; its hold repair and routing are still to
run. The RTL is not frozen.
The design is not signed off.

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
