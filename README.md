# llc_bank

`llc_bank` is one 64 KiB bank of an error-tolerant last-level cache: 128 sets
of eight 64-byte ways with MESI state, SECDED on every array, a fault map of
retired lines and disabled ways, and up to 16 spare lines that take over lines
whose corrected errors pass a threshold. It is built in ASAP7 at 1.067 GHz
(0.937 ns) with 14 SRAM macros, a patrol scrubber, APB configuration, and
production test through an IEEE 1149.1 TAP (March C- memory BIST and 16 scan
chains).

<img src="runs/route_r6.png" width="320" alt="routed layout of run r6">

*Run `r6`, the final database: data macros in MY/R0 pairs along the south
edge, tag and spare macros in the north band, signal wires in colour.*

## Targets and results

The current RTL repairs five defects of the RTL
that release 1.2 was built from, and each of the first three has a bench
test that fails before its repair and passes after it:

- every ready and valid of the `clk` ports falls as soon as `rst_n`
  asserts, so nothing is transferred at the next edge (`test=resets`);
- a fault-map command accepted as a BIST starts waits for the end of the
  run instead of being erased by the BIST clear (`test=mbist`);
- the request queue holds four requests with their write beats, so
  write-line hits sustain one access every two cycles (`test=workload`,
  `FIGURE write_bandwidth_gbps`);
- each end of the APB handshake sees the other side's reset only on its own
  clock edge (no test, because a simulation without delays cannot show it;
  sign-off's `crossings` check covers the assertion);
- `scan_en` is timed in scan shift against `tck` at the test pins' 9 ns,
  enters through an input buffer, and is registered on `tck` before each
  capture clock controller synchronizes it (tests/scan_clock).

**Run `r6` (commit f3c6111, runs/flow_r6.rst) signs this RTL off.** Its
`make signoff FLOW_CORES=14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`, from
a fresh clone through every stage, ended `SIGNOFF PASS llc_bank: 29
passed; not applicable: frozen, antenna, rebuilt, levels, record`, and
runs/signoff.csv holds its figures. Of the project's own checks on its
final database, all pass except the clock report's SRAM clock lead, the
one row of signoff/pending (below). `make views -j3` wrote the hand-off
views from that database.

Release 1.2 is the last release, of the RTL before these repairs. Its
release run at commit a936189 (tag `v1.2`, run `c9`,
runs/flow_c9.rst) ended `SIGNOFF PASS llc_bank: 30 passed`.

| target | specification | run `r6` (current RTL, SIGNOFF PASS) | run `c9` (release 1.2, earlier RTL) |
|---|---|---|---|
| read bandwidth, sustained hits with the scrubber on | at least 34.0 GB/s | 34.13 GB/s (signoff `bench`) | 34.12 GB/s |
| write-line bandwidth, sustained hits | at least 34.0 GB/s | 34.12 GB/s (signoff `goals`, `bench_write_bandwidth_gbps`) | 22.77 GB/s (three cycles a write-line) |
| read-hit latency, first beat | at most 8 cycles | 7 cycles (signoff `bench`) | 7 cycles |
| March C- through the TAP | at most 25,000 cycles | 22,779 core cycles (signoff `bench`); `gatesim` 24 of 24 on the final netlist | 22,779 |
| cells | about 50,000 (the limits allow 100,000) | 73,638 in signoff's synthesis count; 82,991 placed (signoff `placement`) | 70,011; 76,936 placed |
| setup slack, every mode and corner | not negative | +6.7 ps (func, scan_capture and mbist at SS, a data macro's read into `g_slice[1].u_data_slice.channel_data[19]`); scan shift +22.8 ps (signoff `slack`) | +0.48 ps |
| hold slack, every mode and corner | not negative | +1.2 ps (scan shift at FF, `scan_in[0]` into a collar flop's scan input); func +4.5 ps at FF, +11.9 ps at SS (signoff `slack`) | +3.0 ps |
| `scan_en` in scan shift | timed at 9 ns against `tck` | timed by sign-off, through its input buffer; own clock report: +383.0 ps of setup to the shift gate flops at SS, +130.5 ps of hold at the scan enable pins at FF | not timed (held by case analysis) |
| port registers from the mean clock arrival | within 46 ps at every corner (sign-off reads 46.85) | `clk` 32.8 ps at SS, 28.1 at TT, 27.3 at FF; `pclk` 56.7 ps against 500; `tck` 329.3 ps against 1,000 (signoff `clocks`, 38 of 38) | `clk` at most 29.0 ps |
| clock slew | at most 60 ps at TT | 46.1 ps (signoff `clocks`) | 46.2 ps |
| SRAM clock lead | 30 to 40 ps | own clock report: data and spare macros 46.1 to 65.5 ps at SS, 32.7 to 46.2 ps at FF; tag macros, one delay cell later on purpose, -37.7 to +6.2 ps at SS (the pending row) | 39.5 to 60.7 ps at SS; 13 of 14 macros outside at SS |
| slew, capacitance, fanout | Liberty's limits; fanout at most 32 | pass in every mode and corner (signoff `electrical`, 37 of 37; worst slew 289.9 ps at SS against 320, fanout 32) | pass |
| routing | no signal above M7, clean | 0 violations after the port session's routing of the whole design; `routing`, `drc` and `lvs` pass | pass |
| power, static IR drop | drop at most 2.4% per rail | 52.5 mW at TT on the workload's read-hit window (signoff `power`); VDD 1.41%, VSS 2.12% (signoff `ir`) | 48.9 mW; VDD 1.43%, VSS 2.16% |
| die area | at most 78,300 um2 (goal) | 78,253 um2; cells 53.0% of the core at synthesis, 56.0% placed (own floorplan check) | 78,253 um2, 54.8% placed |

SRAM timing rests on the kit's typical-only views, so the slack figures are
estimates where paths touch a macro, and so are the power and IR figures.

### Stages after detailed routing

`make final` runs these sessions on the routed database before the flow's
final stage (`LLC_ECO=0` leaves them out and builds release 1.0's stages).
Each is judged on the extracted routes, and each writes its database before
it extracts it, because the extraction drops the router's min area patches
from the wires.

1. The ECO stage (flow/eco.tcl) takes off tck's root the ten delay buffers
   that the tree builder left there, which delayed every chain register by
   230 ps at SS in shift. It puts a delay cell (HB3xp67) between each tag
   macro's clock tap and its clock gate, which moves slack from the tag
   reads to the tag address inputs. It then swaps threshold voltages on
   setup misses, buffers the far loads of resistive nets
   (flow/eco_far_loads.tcl), repairs design rules, setup and hold, puts
   stronger clock gates on slow leaves, and adds delay cells for the scan
   shift hold needs where the functional setup pays for them. The scan
   shift needs are read with the kit's clock gate condition dropped from
   the libraries, as sign-off does, since otherwise OpenSTA leaves every
   gated register untimed in that mode. The stage routes the whole design
   again.
2. The threshold voltage session (flow/eco_setup.tcl) swaps cells of paths
   under a 10 ps setup margin one flavour faster, sparing a cell on a port
   or macro path whose hold at FF would fall below 30 ps, and puts a tag
   macro's clock delay cell in RVT where the macro's inputs still miss.
3. Two port sessions (flow/eco_ports.tcl) follow. A scan shift session
   writes the scan shift hold needs of the paths from input ports. The
   functional session puts an input buffer beside `scan_en`, which the
   flow's port buffering skips under case analysis. It swaps the clock
   cells above each `clk` port register more than 42 ps after the mean
   clock arrival at SS one flavour faster, keeping a swap only where setup
   into and hold from the registers below keep 5 ps. The clock cells of
   port registers still more than 42 ps from the mean at SS, TT or FF,
   grouped by the clock cell two levels above, are then fed by a branch of
   their own: a head buffer at that cell's input, its wire to the group,
   and a chain of delay cells and a tail buffer at the group. The branch
   takes out wire delay, which is alike at every corner, and the chain puts
   back cell delay, which scales with the corner. Of the chains from none
   to four HB cells, the one that brings the group nearest the mean is
   kept where no port register is then more than 42 ps from it at any
   corner and setup keeps 5 ps. Hold paths from the moved registers under
   5 ps at FF get up to three delay cells in a row. The session meets each
   scan shift need by a delay cell, or else by moving the clock pins of
   that leaf's registers to a nearby ungated leaf that clocks them earlier.
   It legalizes the new cells and routes the whole design again from the
   guides, because the router computes pin access only for the pins of
   unrouted nets and stops on a kept net's pin otherwise (DRT-1231).
4. The flavour session (flow/eco_port_tune.tcl) sets the flavours of each
   branch's head buffer, delay cells and tail buffer again on the routed
   extraction, keeping the setting that brings the port registers nearest
   the mean within the setup guards. It then mends each hold path under 5
   ps at any corner by taking its endpoint's driver one flavour slower
   where setup through that driver keeps 5 ps, and writes the database of
   the final stage. No cell moves, so every wire stays.

flow/eco_slew.tcl, the far-load buffers as a session of its own with a
routing of the changed nets, runs at commit 977ac01 and later but is no
stage of the flow, and its routing has never run to the end.

## Status

Closed: the sign-off of the current RTL (run `r6`), every unit's RTL at full size, the testbench and its figures, the
protocol and reference models, the constraints of the four modes, the flow
from synthesis to GDS on the fixed outline, the core clock distribution,
the scan chains and memory BIST, the hand-off views (`make views`), the
integration notes and the test note, and the project's own checks, each seen
to fail on a bad input.

Open:

- The SRAM clock lead lies outside 30 to 40 ps at SS on every macro (own
  clock report on run `r6`, its row in signoff/pending). The lead scales with the
  corner (39.5 ps at SS is 28.9 ps at FF on one macro in run `c9`), so no
  added delay gives 30 to 40 ps at all three corners. The four tag macros
  are clocked one delay cell later on purpose, so that their address
  inputs meet setup.
- The hold repair at global routing puts the scan shift hold of the input
  ports on input paths with little setup to spare (an HB4xp67 of 127 ps on
  `wb_ready` in run `r2`), which the trim before detailed routing partly
  undoes.
- `rsp_ready` into `u_rsp_port.credits[0..3]` is where functional setup and
  scan shift hold meet, because sign-off times an input port against a
  register at the corner's mean clock arrival. The port session moves
  those flops' clock pins to an earlier leaf.
- The tree builder's delay chain on tck's root is taken out by the ECO
  stage, not by the clock tree stage, where it belongs.
- The cells take 52.998% of the core at synthesis, inside the floorplan
  check's 52% within one point by 0.002 points, with the outline fixed by
  the die area goal, so a few more cells would put it outside.
- The port register branch is chosen on estimated parasitics of its new
  wires, and on run `r6` the routed branch came out about 50 ps later than
  that estimate at every corner, for a cause not yet found. The flavour
  session won it back without moving a cell, but a larger error would
  need the branch built again.
- Three mutants survive the bench (LLC bank specification, Verification
  figures). One shows at no port, and the project's unit tests fail on the
  faults of the other two (sign-off's `faults` check, 4 of 4 with them).

## Building

`make test` is the test command, which continuous integration runs through
`.ci/run`. It runs the function checks (`signoff run --only
lock,design,bench,coverage,mutants,faults`, the unit tests and the models'
tests) on 8 cores beside the flow through global placement on 7, and then
the checks of the placed design five at a time. The last landing passed
continuous integration in 820 s.

`make signoff` builds to GDS, runs the whole sign-off and then `make
own-checks` (floorplan and scan targets, the scan shift and four-state reset
simulations on the final netlist, and the clock report, each with its
failing case). `make views -j3` then writes the hand-off views from that
final database. Run `r6` (runs/flow_r6.rst) took 29 minutes from synthesis
to the clock tree on 8 threads, 32 in global routing on 8, 43 in detailed
routing on 12 (35.9 GB at its peak), 48 in the ECO stage and the threshold
voltage session on 14, 47 in the functional port session on 14 (43 of
them routing the whole design again, 39.2 GB), 4 in the flavour session
and 11 in the final stage. Its sign-off took 36 minutes on 14 cores and
the own checks 9 after it, and `make views -j3` took 9 minutes beside the
sign-off. A whole `make signoff` therefore takes about four and a half
hours. The run records give
the thread counts, because runs repeat exactly only at a fixed count.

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
