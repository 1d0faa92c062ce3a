# llc_bank

`llc_bank` is one 64 KiB bank of an error-tolerant last-level cache: 128 sets
of eight 64-byte ways with MESI state, SECDED on every array, a fault map of
retired lines and disabled ways, and up to 16 spare lines that take over lines
whose corrected errors pass a threshold. It is built in ASAP7 at 1.067 GHz
(0.937 ns) with 14 SRAM macros, a patrol scrubber, APB configuration, and
production test through an IEEE 1149.1 TAP (March C- memory BIST and 16 scan
chains).

<img src="runs/route_s6.png" width="320" alt="routed layout of run s6">

*Run `s6` after detailed routing: data macros in MY/R0 pairs along the south
edge, tag and spare macros in the north band, signal wires in colour.*

## Targets and results

Run `s6` is the routed run of the frozen RTL (commit 340557e). It takes the
placement of `s5` (flow of commit 8372f5a) through the tree, routing, fill
and the GDS with the flow of commit 546e90f, and its whole `signoff run`
(every check, four modes, three corners) ran on a checkout of commit
4912b4c, which adds the scan shift exceptions (runs/route_s6.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| read bandwidth, sustained hits with the scrubber on | at least 34.0 GB/s | 34.12 GB/s | bench `test=workload`, 39a022e |
| read-hit latency, first beat | at most 8 cycles | 7 cycles, both slot phases | bench `test=latency`, 39a022e |
| March C- through the TAP | at most 25,000 cycles | 22,778 cycles; passes on the final netlist (signoff `gatesim`) | bench `test=mbist`, 39a022e; `s6` |
| cells | about 50,000 (limit 100,000) | 69,430 at synthesis (signoff `size` passes), 78,141 routed without fill and taps | `s5`, `s6` |
| setup slack, every mode and corner | not negative | -88.6 ps func and scan_capture SS (536 endpoints, -6.80 ns), signoff `slack` | `s6` |
| hold slack, every mode and corner | not negative | -55.7 ps func FF (1,211 endpoints) at the req_data ports; -218 ps scan_shift SS on functional data pins of scan flops | `s6` |
| port registers from the mean clock arrival | within 46 ps at every corner | 82.4 ps (SS), 70.2 ps (TT), 63.0 ps (FF), early, signoff `clocks` | `s6` |
| clock slew | at most 60 ps at TT | 197 ps on 24 register clock pins, signoff `clocks`; 70 ps with the smaller sink clusters of `s7`, estimated from placement | `s6`; `s7` tree |
| SRAM clock lead | 30 to 40 ps | 14 to 38 ps at SS, 10 to 30 ps at FF, by the project's clock report | `s6` |
| scan chains | 16, lengths within 2% | 801 to 802 flops, shift simulation passes on the final netlist | `s6` |
| SLVT share | at most 35% | 6.1% of the logic cells | `s6` |
| routing | no signal above M7, clean | 0 overflow (14.07% of the tracks), 0 router markers after 7 iterations | `s6` |
| power, static IR drop | drop at most 5% | signoff `power` and `ir` pass from the bumps of the plan (SRAM power is an estimate) | `s6` |
| DRC, LVS, routing, routed netlist against synthesis and RTL | clean | signoff `drc`, `lvs`, `routing`, `equiv`, `rtl` and `gatesim` pass | `s6` |

The whole sign-off of `s6` ended with `SIGNOFF OPEN llc_bank (not signed
off): 26 passed; open: slack, clocks, electrical`. Every miss is in
`signoff/pending` with its figure, and the run's figures are in
`runs/signoff.csv`. The scan chain and reset targets were measured by the
project's own checks on the same database (runs/route_s6.rst).

## Status

Closed: the RTL of every unit at full size, the testbench (twelve runs, all
passing on the RTL and, in run `s6`, on the synthesized and the routed
netlist from three random starts and from all ones), the protocol models and
the reference model, the constraints of the four modes, the flow from
synthesis to a routed GDS on the designed floorplan, the 16 scan chains
stitched by placement with their ports gated by the scan enable, and the
project's own checks (scan shift simulation, four-state reset simulation,
clock report, floorplan and scan targets, signal layers), each seen to fail
on a bad input. The benches catch 28 of 30 mutants drawn over all modules
and 19 of 20 in control logic; RTL coverage passes (signoff `coverage`, in
CI).

RTL freeze: the RTL is frozen at commit 340557e, the RTL of runs `s5` to
`s8`. A later change to `rtl/` needs a reason from a report, a review or a
failing test, named in its commit message.

Open: timing, the clock tree and slew on the input ports. Run `s6` misses
setup by 88.6 ps and hold by 55.7 ps in the functional mode, hold on
functional data pins in scan shift, port register skew, clock slew and the
SRAM lead. 53 input port pins break the slew limit behind hold buffers, and
18 scan ports have no buffer (all listed in `signoff/pending` with their
figures). Smaller sink clusters (run `s7`) bring the register clock slew
from 207 to 70 ps, and a repair of design rules and setup after global
routing (run `s6g`) brings setup from -73.2 to -21.8 ps with routing
parasitics. Both are now in the flow, but neither has been through detailed
routing (runs/route_s6.rst). `make signoff` has not yet been run from a
clean checkout. On this machine the flow takes about four hours (detailed
routing 1 h 51 min on 14 threads) and the whole sign-off 56 minutes at 12
cores.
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
scripts/clock_report.py), with its failing case, and the signal layer check
on a routed copy with one wire on M8 (`make check-routing-bad`). `make
signoff` keeps going through the own checks when one fails. Pass
`FLOW_CORES=14` for the thread count of the recorded runs' routing.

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
