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
later flow commits before its ECO stage. Its ECO stage (commit 977ac01,
whose functional session also buffers the far loads of resistive nets)
routed the whole design again with 0 violations, and its threshold voltage
session, with the tag macros' clock flavour step of commit 0326322 (variant
`vt`), ended at +8.7 ps of setup at SS. `make signoff FLOW_VARIANT=vt
SIGNOFF_ARGS=--record` at commit 0326322 ended **FAIL**: 27 checks
passed, 5 were not applicable and three failed:

- `slack`: scan shift hold at four endpoints from the input ports, worst
  -10.9 ps at FF (`rsp_ready` into `u_rsp_port.credits[2]`; also
  `credits[0]`, `credits[3]` and `req_data[112]` into
  `u_req_port.capture_data[112]`, -3.5 ps at SS, -4.2 ps at TT). The ECO
  stage puts a shift delay cell only where 20 ps of functional setup stay,
  and `rsp_ready` into `credits[2]` had 26.7 ps at SS (timing probe on the
  database before the tag macro step), so it left those needs short. Setup passes in every mode, worst +9.7 ps
  (scan_capture SS).
- `clocks`: 334 of 1,979 `clk` port registers lie more than the
  specification's 46.85 ps from the mean clock arrival, worst
  `u_miss_unit.fill_beat[382]` at +66.2 ps at SS, in func, scan_capture and
  mbist.
- `electrical`: `scan_en` meets logic with no input buffer, since the
  flow's port buffering skips an input held by case analysis. Commit
  cac4b09 gives it one in the placement hook; no layout has been built with
  it.

Every other check passed on that database, among them `drc`, `lvs`,
`routing`, `gatesim` (24 of 24), `equiv`, `crossings` (15 of 15), `sdc`,
`constrained`, `exceptions`, `goals`, `mutants` and `faults`, slew and
capacitance at every mode and corner, and `ir` (VDD 1.41%, VSS 2.11%).
runs/signoff.csv holds that run's figures.

**Release 1.2 is the last signed-off layout of the RTL before these
repairs.** Run `c9` (runs/flow_c9.rst, commit 317b076 on run `c8`'s stages,
built in a fresh clone of cf45717) ended `SIGNOFF PASS llc_bank: 29 passed`
with `record` renewed, and its release run at commit a936189 (tag `v1.2`)
ended `SIGNOFF PASS llc_bank: 30 passed`. Release 1.0 (run `c4`, tag `v1.0`)
and 1.1 (run `c7`, tag `v1.1`) are described in their records.

| target | specification | current RTL (fefd5ab): bench and run `r2` (`vt`, sign-off FAIL) | run `c9` (release 1.2, earlier RTL) |
|---|---|---|---|
| read bandwidth, sustained hits with the scrubber on | at least 34.0 GB/s | 34.13 GB/s (signoff `bench`) | 34.12 GB/s |
| write-line bandwidth, sustained hits | at least 34.0 GB/s | 34.12 GB/s (signoff `bench`) | 22.77 GB/s (three cycles a write-line; measured on that RTL by the new check) |
| read-hit latency, first beat | at most 8 cycles | 7 cycles (signoff `bench`) | 7 cycles |
| March C- through the TAP | at most 25,000 cycles | 22,779 core cycles (signoff `bench`) | 22,779; `gatesim` 24 of 24 on its final netlist |
| cells | about 50,000 (the limits allow 100,000) | 73,638 in signoff's synthesis count; 82,779 in the final stage's report besides macros, filler and tap cells (`r2` `vt`) | 70,011 in signoff's synthesis count; 76,936 placed |
| setup slack, every mode and corner | not negative | passes (signoff `slack`, `r2` `vt`); worst +9.7 ps (scan_capture SS, into a tag macro's address), func +10.6 ps, mbist +10.9 ps | passes; worst +0.48 ps (scan_capture SS, `rsp_ready` into `u_rsp_port.credits[2]`), func +5.9 ps, mbist +7.9 ps |
| hold slack, every mode | not negative | **fails** in scan shift (signoff `slack`, `r2` `vt`): 4 endpoints from `rsp_ready` and `req_data[112]`, worst -10.9 ps at FF, -4.2 ps at TT, -3.5 ps at SS; func +1.4 ps (FF), scan_capture +0.7 ps (FF), mbist +1.4 ps (FF) | passes at every corner; worst +3.0 ps (scan shift FF), func +6.0 ps (FF) |
| `scan_en` in scan shift | timed at 9 ns against `tck` | timed; on `r1`'s clock tree (placement parasitics, own clock report): +150.9 ps of setup to the shift gate flops at SS, +130.4 ps of hold at the scan enable pins at FF | not timed (held by case analysis) |
| port registers from the mean clock arrival | within 46 ps at every corner | **fails** for `clk` (signoff `clocks`, `r2` `vt`): 334 of 1,979 port registers over, worst 66.2 ps at SS (`u_miss_unit.fill_beat[382]`, mean 371.7 ps); `pclk` at most 56.3 ps against its 500 ps, `tck` pass | at most 29.0 ps (signoff `clocks`, 38 of 38) |
| clock slew | at most 60 ps at TT | 45.5 ps at TT (signoff `clocks`, `r2` `vt`) | 46.2 ps (signoff `clocks`) |
| SRAM clock lead | 30 to 40 ps | on `r1`'s clock tree (placement parasitics): 47.5 to 75.5 ps at SS, 31.8 to 50.1 ps at FF | 39.5 to 60.7 ps at SS, 28.9 to 42.3 ps at FF (own clock report); 13 of 14 macros outside at SS |
| slew, capacitance, fanout | Liberty's limits; fanout at most 32 | pass at every mode and corner (signoff `electrical`, `r2` `vt`; worst slew 289.6 ps at SS, fanout 32); its `port_buffers` item fails on `scan_en` (no input buffer) | pass at every mode and corner |
| routing | no signal above M7, clean | `r2`: 0 overflow at global routing (14.62%), 0 violations after the ECO stage's routing (1 h 28 min on 12 threads, 37.9 GB); `routing`, `drc`, `lvs` pass (`vt`) | 0 router and 0 DRC violations; `routing`, `drc`, `lvs` pass |
| power, static IR drop | drop at most 2.4% per rail | 52.3 mW (signoff `power`, `r2` `vt`, the read-hit window of the workload run); VDD 1.41%, VSS 2.11% (signoff `ir`) | 48.9 mW at TT on the whole workload run; VDD 1.43%, VSS 2.16% |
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
ps. Since commit 977ac01 it also buffers the far loads of resistive nets
after its design rule repair, which judges a net at its driver only
(flow/eco_far_loads.tcl): on `r2` two buffers took the session's count of
slew misses from 20 to 0. Since commit 0326322 the threshold voltage
session first puts the delay cell of each tag macro whose inputs miss its
setup margin in RVT, kept where the lesser of the macro's input and read
setup slacks rises and its input hold at FF keeps 5 ps; on `r2` that took
three of the four, and the session's worst setup at SS from -3.7 ps (four
rounds without it) to +8.7 ps. flow/eco_slew.tcl, the same far-load
buffers as a session of its own on a routed database with a routing of
the changed nets, runs at commit 977ac01 and later but is no stage of the
flow; its routing has never run to the end.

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

- **The repaired RTL has no signed-off layout.** The sign-off of run `r2`
  (variant `vt`, runs/flow_r2.rst) fails three checks:
  - scan shift hold at four input-port endpoints (worst -10.9 ps at FF):
    the ECO stage's shift delay cells need 20 ps of functional setup on the
    path, which `rsp_ready` into `u_rsp_port.credits[2]` does not have;
  - 334 `clk` port registers more than 46.85 ps from the mean clock
    arrival (worst 66.2 ps at SS), which the tree stage must mend, since
    port budgets follow the mean;
  - `scan_en` without an input buffer, mended in the flow by commit
    cac4b09, with no layout built since.
  A new run from the placement stage is needed for the last two. Its
  causes found on the way, each mended in the flow:
  - the reset gates of the `clk` ports hung at the end of the core reset's
    buffer tree on `r1`; since fefd5ab they have a synchronizer of their own
    (func -68.3 ps before repair on `r2`'s placement, against -102.8 ps);
  - in scan capture `rst_n` reached those ports past the synchronizers
    (-218.1 ps on `r2`'s placement), a path that no flow stage repairs;
    since 6f606be the scan capture constraints cut it, as scan shift's do;
  - the four tag macros' address inputs, fed through the hazard compares
    and the nine-place head selection, missed setup by up to 72.9 ps after
    the tree; the ECO stage clocks those macros one delay cell later, and
    its last session puts that cell in RVT where the inputs still miss;
  - one long net's far loads exceeded the slew limit after routing; the
    ECO's functional session buffers them since 977ac01.
- The hold repair at global routing puts the scan shift hold of the input
  ports on input paths with little setup to spare (an HB4xp67 of 127 ps on
  `wb_ready` on `r2`), which the trim before detailed routing partly
  undoes.
- The SRAM clock lead lies above 40 ps at SS on 13 of 14 macros in run
  `c9`, which fails the own clock report (its row in signoff/pending). The
  lead scales with the corner (39.5 ps at SS is 28.9 ps at FF on the same
  macro), so no added delay gives 30 to 40 ps at all three.
- `rsp_ready` into `u_rsp_port.credits[2]` is where scan capture setup
  and scan shift hold meet: run `c9` passed them by +0.48 and +3.0 ps, and
  `r2` misses the hold by 10.9 ps at FF.
- The tree builder's delay chain on tck's root is taken out by the ECO
  stage, not by the clock tree stage, where it belongs.
- The current RTL's cells take 52.998% of the core at synthesis, inside the
  floorplan check's 52% within one point by 0.002 points, with the outline
  fixed by the die area goal; a few more cells would put it outside.
- `runs/signoff.csv` holds run `r2` `vt`'s figures (`--record`), whose
  sign-off failed (above).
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
on 8 and 1 h 36 min in detailed routing on 12 (36.3 GB); its ECO stage
took 16 minutes of edits and 1 h 28 min of routing on 12 threads (37.9
GB), its threshold voltage session 4 minutes and the final stage 11, and
its sign-off about 63 minutes on 12 cores. A whole `make signoff` of the
current flow therefore takes about six hours.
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
