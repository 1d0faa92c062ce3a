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

**The current RTL is not signed off.** Commits 448bee4 to bc67de8 repair five defects of the RTL
that release 1.2 was built from. Each of the first three has a bench test
that failed before the repair and passes after it:

- every ready and valid of the `clk` ports falls as soon as `rst_n`
  asserts, so nothing is transferred at the next edge (`test=resets`);
- the request queue holds four requests with their write beats, so
  write-line hits sustain one access every two cycles (`test=workload`,
  `FIGURE write_bandwidth_gbps`);
- a fault-map command accepted as a BIST starts waits for the end of the
  run instead of being erased by the BIST clear (`test=mbist`);
- each end of the APB handshake sees the other side's reset only on its own
  clock edge (no test: a simulation without delays cannot show it);
- `scan_en` is timed in scan shift, to the shift gate flops and the scan
  enable pins, and each scan clock controller registers it on `tck` before
  its synchronizer.

The first layout of that RTL, run `r1` (runs/flow_r1.rst), found the five
reset gates of the `clk` ports at the end of the core reset's buffer tree.
Commit fefd5ab gives those gates a reset synchronizer of their own
(`u_port_reset`), commit 6f606be cuts `rst_n`'s paths to those ports in
scan capture as in scan shift (the tester holds `rst_n` through the capture
window), and commits 0a7c417 and 8e917cd add an ECO step that clocks the
four tag macros one delay cell later, which moves slack from their reads to
their address inputs. At fefd5ab the function checks pass (`signoff run
--only lock,design,bench,coverage,mutants,faults`: 6 of 6, mutants 2 of 2,
faults 4 of 4), as do the unit tests and the models' tests.

Run `r2` (runs/flow_r2.rst) is a fresh clone of fefd5ab, brought to the
later flow commits before its ECO stage. It reached detailed routing with 0
violations, and its ECO stage's functional session took setup at SS from
-56.4 ps on the routed extraction to +5.1 ps before its own routing, the
tag macros' clock delay giving 31.8 ps of that. That routing would have
ended too late for the hand-in, so the run was stopped in it, and it has no
sign-off verdict. Its routed extraction also showed 20 load pins of one
long net over the slew limit, which the ECO's design rule repair leaves
(flow/eco_slew.tcl is written for them; it is not yet a stage of the flow,
since its one trial was killed for memory in its routing). A sign-off of
`r2`'s routed database without the ECO stage (runs/flow_r2.rst) passed
`drc`, `lvs`, `routing`, `gatesim`, `equiv`, `rtl`, `ir` and the bench
checks, and failed `slack` and `electrical` as expected and `crossings` on
two entries of the configuration, which commit a308f0b corrects (the
crossings check then passed 15 of 15 on that netlist).

**Release 1.2 is the last signed-off layout of the RTL before these
repairs.** Run `c9` (runs/flow_c9.rst, commit 317b076 on run `c8`'s stages,
built in a fresh clone of cf45717) ended `SIGNOFF PASS llc_bank: 29 passed`
with `record` renewed, and its release run at commit a936189 (tag `v1.2`)
ended `SIGNOFF PASS llc_bank: 30 passed`. Release 1.0 (run `c4`, tag `v1.0`)
and 1.1 (run `c7`, tag `v1.1`) are described in their records.

| target | specification | current RTL (fefd5ab): bench and run `r2` (not signed off) | run `c9` (release 1.2, earlier RTL) |
|---|---|---|---|
| read bandwidth, sustained hits with the scrubber on | at least 34.0 GB/s | 34.13 GB/s (signoff `bench`) | 34.12 GB/s |
| write-line bandwidth, sustained hits | at least 34.0 GB/s | 34.12 GB/s (signoff `bench`) | 22.77 GB/s (three cycles a write-line; measured on that RTL by the new check) |
| read-hit latency, first beat | at most 8 cycles | 7 cycles (signoff `bench`) | 7 cycles |
| March C- through the TAP | at most 25,000 cycles | 22,779 core cycles (signoff `bench`) | 22,779; `gatesim` 24 of 24 on its final netlist |
| cells | about 50,000 (the limits allow 100,000) | 73,652 at synthesis (`r2`) | 70,011 in signoff's synthesis count; 76,936 placed |
| setup slack, every mode and corner | not negative | not signed off; functional mode at SS on `r2`'s routed extraction, both corners loaded in the ECO session: -56.4 ps (TNS -1.53 ns) before the ECO edits, -24.6 ps after the tag macros' clock delay, +5.1 ps after the edits, with the changed nets estimated and before the ECO's routing, which was stopped | passes; worst +0.48 ps (scan_capture SS, `rsp_ready` into `u_rsp_port.credits[2]`), func +5.9 ps, mbist +7.9 ps |
| hold slack, every mode | not negative | not signed off; `r2`'s ECO session: -8.4 ps at FF on the routed extraction, +10.0 ps after the edits (before its routing); scan shift -20.7 ps at FF before the edits | passes at every corner; worst +3.0 ps (scan shift FF), func +6.0 ps (FF) |
| `scan_en` in scan shift | timed at 9 ns against `tck` | timed; on `r1`'s clock tree (placement parasitics, own clock report): +150.9 ps of setup to the shift gate flops at SS, +130.4 ps of hold at the scan enable pins at FF | not timed (held by case analysis) |
| port registers from the mean clock arrival | within 46 ps at every corner | on `r1`'s clock tree (placement parasitics): at most 29.6 ps (func FF) | at most 29.0 ps (signoff `clocks`, 38 of 38) |
| clock slew | at most 60 ps at TT | not measured on `r2`'s routed wires; the tag macros' new HB3xp67 drives 48.1 ps at SS (placement parasitics) | 46.2 ps (signoff `clocks`) |
| SRAM clock lead | 30 to 40 ps | on `r1`'s clock tree (placement parasitics): 47.5 to 75.5 ps at SS, 31.8 to 50.1 ps at FF | 39.5 to 60.7 ps at SS, 28.9 to 42.3 ps at FF (own clock report); 13 of 14 macros outside at SS |
| slew, capacitance, fanout | Liberty's limits; fanout at most 32 | `r2`'s routed extraction: 25 pins over the 320 ps slew limit at SS, 20 of them the far loads of one net (`place18048`, the `wb_data` output select), which the ECO's design rule repair left; sign-off's `electrical` read the same on `r2`'s routed database before the ECO stage: 25 pins at SS, 20 at TT and FF, worst 386.5 ps at FF | pass at every mode and corner |
| routing | no signal above M7, clean | `r2`: 0 overflow at global routing (14.62%), 0 violations after detailed routing (1 h 36 min on 12 threads, 36.3 GB); `routing`, `drc`, `lvs` not run | 0 router and 0 DRC violations; `routing`, `drc`, `lvs` pass |
| power, static IR drop | drop at most 2.4% per rail | not measured; sign-off now reads the read-hit window of the workload run | 48.9 mW at TT on the whole workload run; VDD 1.43%, VSS 2.16% |
| die area | at most 78,300 um2 (goal) | 78,253 um2 (the same outline); the cells take 52.998% of the core at synthesis (`r2`), inside the own check's 52% within one point | 78,253 um2, placed utilization 54.8% (own check) |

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

Since commit 0a7c417 the functional session first puts a delay cell
(HB3xp67 since 8e917cd) between each tag macro's clock tap and its clock
gate, which moves slack from the tag reads to the tag address inputs; on
run `r2`'s routed extraction that took the worst setup from -56.4 to -24.6
ps. No run has yet been signed off with this step.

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

Open:

- **The repaired RTL has no signed-off layout.** Run `r2`
  (runs/flow_r2.rst) reached the ECO stage's routing, which takes about as
  long as detailed routing (1 h 36 min on `r2`), and was stopped in it. The
  next run continues from its routed database: the ECO stage, a slew
  stage built from flow/eco_slew.tcl once it has been tried through its
  routing, the final stage and `make signoff` with
  `--record`. Its causes found on the way:
  - the reset gates of the `clk` ports hung at the end of the core reset's
    buffer tree on `r1`; since fefd5ab they have a synchronizer of their own
    (func -68.3 ps before repair on `r2`'s placement, against -102.8 ps);
  - in scan capture `rst_n` reached those ports past the synchronizers
    (-218.1 ps on `r2`'s placement), a path that no flow stage repairs;
    since 6f606be the scan capture constraints cut it, as scan shift's do;
  - the four tag macros' address inputs, fed through the hazard compares
    and the nine-place head selection, missed setup by up to 72.9 ps after
    the tree, and the ECO stage now clocks those macros one delay cell
    later (steps of the ECO stage, flow/eco.tcl);
  - the hold repair at global routing puts the scan shift hold of the input
    ports on input paths with little setup to spare (an HB4xp67 of 127 ps
    on `wb_ready`), which the trim before detailed routing partly undoes;
  - one long net's far loads exceed the slew limit after routing.
- The SRAM clock lead lies above 40 ps at SS on 13 of 14 macros in run
  `c9`, which fails the own clock report (its row in signoff/pending). The
  lead scales with the corner (39.5 ps at SS is 28.9 ps at FF on the same
  macro), so no added delay gives 30 to 40 ps at all three.
- Run `c9`'s worst setup slack is +0.48 ps, on `rsp_ready` into
  `u_rsp_port.credits[2]` in scan_capture.
- The tree builder's delay chain on tck's root is taken out by the ECO
  stage, not by the clock tree stage, where it belongs.
- The current RTL's cells take 52.998% of the core at synthesis, inside the
  floorplan check's 52% within one point by 0.002 points, with the outline
  fixed by the die area goal; a few more cells would put it outside.
- `runs/signoff.csv` holds run `c9`'s figures (`--record`), of the RTL before the repairs.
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
A `.ci/run` of commit c9c1b49 in the same way passed in 1,803 s (30
minutes), with a sign-off run and a flow probe beside it on the same cores;
its function checks ended after 661 s and its placement after 1,261 s. The
last landing passed continuous integration in 1,363 s.

`make signoff` builds to GDS, runs the whole sign-off and then `make
own-checks` (floorplan and scan targets, the scan shift and four-state reset
simulations on the final netlist, and the clock report, each with its
failing case). `make views` writes the hand-off views from that final
database. On the present machine, run `c8` took 2 h 10 min from synthesis
to GDS on 8 threads up to the clock tree and 12 after it (detailed routing
34 minutes, the ECO stage 52, 40 of them in routing the whole design
again), the whole sign-off 28 minutes on 12 cores, and the own checks 8
minutes four at a time (`OWN_CHECK_JOBS`); `make signoff` took 143 minutes.
Run `r1`, with the repaired RTL, took 44 minutes to the clock tree and
about 65 minutes in global routing, 36 of them in its setup repair. Run
`r2` took 48 minutes to the clock tree on 8 threads, 53 in global routing
on 8 and 1 h 36 min in detailed routing on 12 (36.3 GB), so a whole
`make signoff` of the current flow, whose ECO stage routes the design
again, now takes about five hours.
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
