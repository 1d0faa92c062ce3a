First routed pass, run s3
=========================

Run ``s3`` takes the placement of ``s2`` (RTL of commit 8a49e2d) through the
tree stage again with the hooks of commit b1dc448, whose scan port gating no
longer cuts a functional load, and then through global and detailed routing,
fill and the GDS. Its tree and the repair after it gave the same figures as
``s2`` to the last digit (setup -95.5 ps, TNS -8.6 ns over 433 endpoints,
hold -96.3 ps, 2,649 hold buffers).

Global routing
--------------

Global routing found no overflow, with 14.6% of the tracks of M2 to M7 used
and 849,742 um of wire. The repair that follows it in the flow took 83
minutes (``Took 4973 seconds``), most of it in hold repair with parasitics
from global routing, and left setup at six endpoints::

    final | 28 | 737 | 162 | 16 | 32 | +0.1% | -103.448 | -100665.6 | -238.0 | 6 | _120844_/ENA
    final |  0 | 352 |   0 | +0.9% | -88.723 | -11084.969 | u_access_pipe.stage_data[140]$_DFF_P_/D

The worst setup endpoint is the enable of the response register's clock
gate, fed from ``rsp_ready`` (610 ps input budget), whose gate is clocked
about 224 ps before the registers. The worst hold endpoint is launched by a
register behind a clock gate, 200 ps ahead of the capturing register at FF,
on a path with 54 ps of setup slack, so the repair cannot add the delay it
needs. Run ``f3`` shows the tree change that mends most of these
(`Scan gating at placement and the clock gate tree <flow_f3.rst>`_).

Detailed routing
----------------

Detailed routing ran on 12 threads with at most 24 iterations
(``DETAILED_ROUTE_END_ITERATION``), at up to 36 GB. The markers after each
iteration, from ``5_2_route.log``:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
     - minutes
   * - initial
     - 29,780
     - 36
   * - 1
     - 4,505
     - 44
   * - 2
     - 3,706
     - 27
   * - 3
     - 199
     - 14
   * - 4
     - 16
     - 4
   * - 5
     - 1
     - 0.5
   * - 6
     - 1
     - 0.1
   * - 7
     - 0
     - 0.6

The router ended clean after seven iterations, in 2 h 17 min. Fill, the
final report and the GDS took 12 minutes. The GDS holds the 14 SRAMs as
black boxes, since the kit ships their LEFs without layout::

    [WARNING] LEF Cell 'fakeram7_2048x39' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

The flow's final report (``6_report.log``) counts 91,707 cells besides
164,666 fill cells and 11,595 taps, among them 25,183 repair buffers, 12,937
sequential cells and 85 clock gates, and reads 50.7 mW with a static drop of
1.69% on VDD and 1.54% on VSS. These are the flow's own figures with
default activity, not the sign-off's.

Sign-off
--------

``signoff run signoff/llc_bank.toml -j 10 -D variant=s3`` ran on a checkout
of commit 0da153e, whose RTL, bench and constraints are those of the run.
Its verdict lines, in the order they finished:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, structure, design, grid, bench, crossings,
       coverage, lvs, parasitics, power, corners, macros, gatesim, ir,
       routing, drc
     - pass
   * - equiv
     - six of six proofs pass; the seventh item asked for the old equiv
       row of ``signoff/pending`` to be removed
   * - slack
     - open, 72 of 93 items
   * - electrical
     - fail, 12 of 25 items
   * - rebuilt, frozen, antenna
     - N/A (nothing listed, no antenna rules in the kit)
   * - rtl, clocks, sdc, constrained, exceptions, goals, faults, record,
       mutants
     - not finished when the pass ended (the run had taken 67 minutes);
       the run has no verdict line

The misses::

    fail setup/func/SS: -0.096514 ns, u_mbist.bist_active$_SDFFE_PN0P_/QN to u_spare_store.u_spare_data_sram.u_macro/wd_in[221]; 198 of 26813 endpoints miss, by 2.74 ns in all
    fail hold/func/FF: -0.086985 ns, u_scrubber.correct_beat[140]$_DFFE_PP_/QN to u_access_pipe.stage_data[140]$_DFF_P_/D; 780 of 26788 endpoints miss, by 6.804 ns in all
    fail hold/scan_shift/SS: -0.79358 ns, u_jtag_tap.start_request$_DFFE_PN0P_/QN to u_jtag_tap.u_request_sync.meta$_DFF_PN0_/D; 624 of 26822 endpoints miss, by 31.24 ns in all
    fail removal/scan_shift/SS: -0.1781 ns, rst_n to u_apb_regs.u_core_reset_sync.meta$_DFF_PN0_/RESETN; 10 of 86 endpoints miss
    fail output_hold/scan_shift/SS: -0.049301 ns, u_apb_regs.apb_prdata[11]$_SDFFE_PN0P_/QN to apb_prdata[11]; 28 of 660 endpoints miss
    fail slew/func/SS: 150 pins over; worst u_core_clock.u_root_mux.u_and_or/B2 0.9473 ns (at most 0.32), u_apb_clock.u_root_mux.u_and_or/B2 0.8605 ns (at most 0.32)

The slew misses all lie on test nets that the flow's repair did not buffer:
the select pin of each clock root mux, the reset pins of the capture clock
controllers, and the upper levels of the scan enable tree (773 ps at
``scan_enable_buffer_2_3``). The scan shift hold miss is a path into a
synchronizer's first stage, timed as a same-clock path because every domain
runs on ``tck`` in shift.

The project's own checks on the same database (``make own-checks`` with
``FLOW_VARIANT=s3``): the floorplan and scan targets are all met (placed
utilization 56.3%, SLVT 5.3% of the logic cells, 16 chains of 800 and 801
flops, each gated port and the lockup latch in place, no signal wire above
M7), ``SCAN_SHIFT PASS``, ``RESET_X PASS 13 control outputs known for 240
cycles``, and the clock report fails, as the table below shows (extracted
parasitics), while its broken-tree case fails as it should.

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion ps (min, mean, max)
     - skew ps
     - clock slew ps
     - worst port register ps
     - SRAM lead ps
   * - slow
     - 489, 601, 735
     - 247
     - 105
     - -112
     - 23 to 64
   * - typical
     - 366, 458, 548
     - 181
     - 103
     - -92
     - 22 to 53
   * - fast
     - 299, 379, 450
     - 151
     - 104
     - -80
     - 22 to 47

What this calls for
-------------------

The register clock gates arrive early, which costs the response register's
``rsp_ready`` enable and most hold misses. The flow now moves a root buffer
onto the gate tree and keeps the response register off the gates in
synthesis, and two RTL fixes take the bank strap off the tag and miss
compares (`Scan gating at placement and the clock gate tree <flow_f3.rst>`_).
Run ``s5`` carries all of them. The test nets need buffering, and the shift
path into the TAP request synchronizer needs either a false path with a
written reason or hold repair in shift.

.. image:: route_s3.png
   :width: 320
   :alt: routed layout of run s3
