# llc_bank

`llc_bank` is one 64 KiB bank of an error-tolerant last-level cache: 128 sets
of eight 64-byte ways with MESI state, SECDED on every array, a fault map of
retired lines and disabled ways, and up to 16 spare lines that take over lines
whose corrected errors pass a threshold. It is built in ASAP7 at 1.067 GHz
(0.937 ns) with 14 SRAM macros, a patrol scrubber, APB configuration, and
production test through an IEEE 1149.1 TAP (March C- memory BIST and 16 scan
chains).

<img src="runs/route_c4.png" width="320" alt="routed layout of run c4">

*Run `c4` after detailed routing: data macros in MY/R0 pairs along the south
edge, tag and spare macros in the north band, signal wires in colour.*

## Targets and results

**Release 1.0 is not signed off.** Its `make signoff` ended `SIGNOFF OPEN`
(25 checks passed; slack, clocks, electrical and record open), and the
release run `signoff run --release` ended `SIGNOFF FAIL` on the same four,
since the release bars allow no open item. Every own check passed except the
clock report. Every miss stands in `signoff/pending` with its best figure
and cause.

Release 1.0 is commit dd8aaff (tag `v1.0`), built as run `c4`: a fresh
clone through `make signoff`, `make views` and `signoff run
signoff/llc_bank.toml --release` (runs/flow_c4.rst). The commits after it
add the ECO stage, which `make final` leaves out by default, and records
and documents; `make final` builds the same stages as at dd8aaff.

| target | specification | run `c4` |
|---|---|---|
| read bandwidth, sustained hits with the scrubber on | at least 34.0 GB/s | 34.12 GB/s (signoff `bench`) |
| read-hit latency, first beat | at most 8 cycles | 7 cycles, both slot phases |
| March C- through the TAP | at most 25,000 cycles | 22,779 core cycles, also on the final netlist (`gatesim`, 24 of 24); 1,069 `tck` cycles |
| cells | about 50,000 (the limits allow 100,000) | 70,025 at synthesis, 63,509 logic cells without buffers and ties; 75,051 placed |
| setup slack, every mode and corner | not negative | -17.7 ps on registers (func SS, 42 endpoints, the tag compare from the corrected entries); -20.8 ps on `wb_data` (11); -22.3 ps scan_capture |
| hold slack, functional modes | not negative | passes at SS; -2.1 ps TT (2 endpoints), -14.4 ps FF (22) |
| hold slack, scan shift | not negative | -38.3 ps SS (104 endpoints), -28.8 ps FF (241), on the mesh inputs |
| port registers from the mean clock arrival | within 46 ps at every corner | pass at every mode and corner (signoff `clocks`) |
| clock slew | at most 60 ps at TT | 66.8 ps on 36 of 13,009 register clock pins |
| SRAM clock lead | 30 to 40 ps | 39.4 to 61.1 ps at SS, 28.8 to 42.6 ps at FF (own clock report); 13 of 14 macros outside at SS |
| slew, capacitance, fanout | Liberty's limits; fanout at most 32 | 32 pins over the slew limit at SS (worst 410 ps); capacitance and fanout pass |
| routing | no signal above M7, clean | 0 overflow, 0 router violations; `routing`, `drc`, `lvs` pass |
| power, static IR drop | drop at most 2.4% per rail | 48.8 mW at TT on the workload; VDD 1.41%, VSS 2.14% |
| equivalence, RTL checks | clean | `equiv` 6 of 6, `rtl` pass |
| coverage, mutants | 90% of lines and branches | 97.7% and 95.2%; mutants 93% and 95% killed |
| die area | at most 78,300 um2 (goal) | 78,253 um2, utilization 55.0% |

SRAM timing rests on the kit's typical-only views, so the slack figures are
estimates where paths touch a macro, and so are the power and IR figures.

### ECO stage on the routed database (run `c5`)

`make final LLC_ECO=1` adds an ECO stage after detailed routing
(flow/eco.tcl, flow/eco_setup.tcl): threshold voltage swaps, design rule,
setup and hold repair, stronger clock gates on slow leaves, and delay cells
for the scan shift hold needs, judged on the extracted routes, then the
whole design routed again and a last round of threshold voltage swaps. Run
`c5` ran it on `c4`'s routed database (runs/flow_c5.rst) and `make signoff`
after it, which ended `SIGNOFF FAIL`. It is off by default, because its
route broke three checks that `c4` passed: `routing` (corner spacing
between nets on M2 to M5), `drc` (V1.M2.EN.2 and corner spacing markers)
and `lvs` (13 M2 shapes of the database missing from the GDS). Against
`c4`, `c5` read:

| figure | run `c4` | run `c5` (ECO stage) |
|---|---|---|
| setup, worst of every mode | -22.3 ps (scan_capture), -17.7 ps on registers, -20.8 ps on `wb_data` | -10.8 ps scan_capture, -2.9 ps func and mbist, one path (`req_valid` into `u_req_port.req_ready`) |
| hold, func, scan_capture and mbist | -14.4 ps FF (22 endpoints) | passes at every corner |
| hold, scan shift | -38.3 ps SS (104), -28.8 ps FF (241) | -22.1 ps SS (18), -24.8 ps FF (89), worst on `fill_data` |
| slew, capacitance, fanout | 32 slew pins at SS | pass at every mode and corner |
| register clock slew at TT | 66.8 ps on 36 pins | 46.9 ps (own clock report); signoff `clocks` passes every item |
| `routing`, `drc`, `lvs` | pass | fail (corner spacing on M2 to M5; V1.M2.EN.2; 13 M2 shapes missing from the GDS) |

## Status

Closed: every unit's RTL at full size, the testbench and its figures, the
protocol and reference models, the constraints of the four modes, the flow
from synthesis to GDS on the fixed outline, the core clock distribution,
the scan chains and memory BIST, the hand-off views (`make views`), the
integration notes and the test note, and the project's own checks, each seen
to fail on a bad input.

Open, with their causes read on `c4`:

- Setup: the tag compare from the corrected tag entries into the pending
  write entry (-17.7 ps), `wb_data` behind its beat select (-20.8 ps), the
  tag macros' addresses, and the credit count from `rsp_ready`, which
  synthesis still forms as an adder with the departure in it.
- Hold: the mesh inputs in scan shift (-38.3 ps), which the hold repair
  after global routing leaves out because their capture paths lack the
  setup slack; small misses at TT and FF on scan inputs.
- Slew: 16 nets from a hold delay cell to an input port buffer (32 pins),
  and 36 register clock pins over 60 ps at TT.
- The SRAM clock lead lies above 40 ps at SS. The lead scales with the
  corner, so no buffer delay gives 30 to 40 ps at all three, and the SRAM
  read paths use the lead (0.3 ps of setup on the spare data macro's read
  on run `c3`).
- The ECO stage closes most of the timing and design rule misses on run
  `c5` (above) but breaks `routing`, `drc` and `lvs`, so `make final`
  leaves it out until its route is clean.
- `runs/signoff.csv` still holds run `c1`'s figures, so `record` fails.
- Three mutants survive the bench (doc/spec.rst, Verification figures).

## Building

`make test` is the test command, which continuous integration runs through
`.ci/run`. It runs the function checks (`signoff run --only
lock,design,bench,coverage,mutants`, the unit tests and the models' tests)
on 8 cores beside the flow through global placement on 7, and then the
checks of the placed design five at a time. Continuous integration passed
the last landing in 1,692 s (28 minutes) against the 20-minute aim; global
placement alone takes 10 to 16 minutes.

`make signoff` builds to GDS, runs the whole sign-off and then `make
own-checks` (floorplan and scan targets, the scan shift and four-state reset
simulations on the final netlist, and the clock report, each with its
failing case). `make views` writes the hand-off views from that final
database. Run `c4` took 2 h 25 min of stage time (detailed routing 1 h 06 min) from synthesis to GDS on 8 and 12
threads, and the whole sign-off 60 minutes on 8 cores. The ECO stage of
run `c5` took 88 minutes on 12 threads, 70 of them in routing the whole
design again.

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
