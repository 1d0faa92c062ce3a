Routed pass on the current RTL, run s6
======================================

Run ``s6`` takes the placement of ``s5`` (RTL of commit 340557e, flow
through placement of commit 8372f5a, 3 threads) through the tree, global
and detailed routing, fill and the GDS with the flow of commit 546e90f. It
is the first routed run of the RTL and flow changes listed in
`First routed pass, run s3 <route_s3.rst>`_. The sign-off ran on a checkout
of commit 4912b4c, which adds the scan shift exceptions below.

Flow changes
------------

The tree hook now buffers the test nets. The modes' case analysis makes
``test_mode`` and ``scan_en`` constant, and the resizer leaves constant
nets alone, so on ``s3`` the root mux selects, the clock controllers'
resets and the upper scan enable tree reached 947 ps of slew. With the case
analysis lifted for one ``repair_design``, the hook found and buffered them::

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0038] Inserted 24 buffers in 10 nets.

Hold repair may use the kit's hold buffers (HB1 to HB4). About 5,200
scan-in and data pins missed hold by up to 141 ps after the tree. On
``s5``, with plain buffers only, the repair was still at -75 ns of TNS
after half an hour; here it ended in 12 minutes::

    [INFO RSZ-0046] Found 5192 endpoints with hold violations.
        0 |  0 | 0 | 0 | +0.0% | -140.675 | -141345.266 | u_access_pipe.stage_data[148]$_DFF_P_/SI
    final | 15 | 0 | 0 | +1.5% |  -57.124 |   -8784.430 | u_req_port.capture_data[247]$_DFF_P_/D

What is left are input ports into the late-clocked request capture
registers, where the repair stops (``RSZ-0064``). The setup repair before
it ended at -32.9 ps over 41 endpoints (EnTNS -0.32 ns), against -95.5 ps
over 433 on ``s2``.

The repair after global routing is skipped. On ``s3`` it took 83 of the
stage's 93 minutes and made setup worse (-95.5 to -103.4 ps). Global
routing alone took 12 minutes, with no overflow on 14.07% of the tracks
and 819,162 um of wire.

Detailed routing
----------------

Detailed routing ran on 14 threads, at up to 36.5 GB, and ended clean after
seven iterations in 1 h 51 min (``5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - markers
     - 26,521
     - 3,552
     - 2,668
     - 70
     - 11
     - 7
     - 7
     - 0

The final report counts 78,141 cells and macros besides 167,079 fill cells
and 11,595 taps, with 11,754 repair buffers (25,183 on ``s3``), 12,943
sequential cells and 88 clock gates.

Sign-off
--------

``signoff run signoff/llc_bank.toml -j 12 -D variant=s6 --record`` ran on
the checkout of commit 4912b4c in 56 minutes and ended with a verdict::

    SIGNOFF OPEN llc_bank (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, among them rtl (7 of 7 items, 54 minutes), drc,
lvs, routing, equiv, gatesim (24 of 24, MBIST on the final netlist
included), power, ir, mutants, coverage, faults, goals, sdc, constrained and
exceptions. The record check wrote the run's 16 figures to
``runs/signoff.csv``, which later runs are compared with. The misses::

    fail setup/func/SS: -0.088589 ns, u_access_pipe.lru_read_set[0]$_SDFF_PN0_/QN to u_replacement.tree_way[0]$_DFF_P_/D; 536 of 26828 endpoints miss, by 6.795 ns in all
    fail hold/func/FF: -0.055732 ns, req_data[247] to u_req_port.capture_data[247]$_DFF_P_/D; 1211 of 26803 endpoints miss, by 13.9 ns in all
    fail hold/scan_shift/SS: -0.21777 ns, u_apb_regs.request_wdata[8]$_DFFE_PP_/QN to u_apb_regs.cfg_scrub_interval[8]$_SDFFE_PN1P_/D; 856 of 26821 endpoints miss, by 34.31 ns in all
    fail output_hold/scan_shift/FF: -0.075858 ns, u_apb_regs.apb_prdata[2]$_SDFFE_PN0P_/QN to apb_prdata[2]; 36 of 660 endpoints miss, by 2.013 ns in all
    fail slew/func/SS: 53 pins over; worst input518/A 0.4535 ns (at most 0.32), hold19878/Y 0.4519 ns (at most 0.32)
    fail port_buffers: 18 ports meet logic with no buffer or pad between: scan_in[3], scan_in[6], scan_out[0], scan_out[10], scan_out[11] and 13 more
    fail port_skew/func/SS/clk: 0.082428 ns (at most 0.04685), u_miss_unit.fill_beat[145]$_DFFE_PP_/CLK at 0.4724, mean 0.5549; 414 of 1464 port registers over
    fail slew/func/TT: 196.99 ps (at most 60), u_req_port.entry_data[3][172]$_DFFE_PP_/CLK; 24 of 12943 pins over

Against ``s3``, the test-net slews (947 ps) and the scan shift misses at the
TAP synchronizer (-794 ps) and the reset synchronizers (-178 ps) are gone.
The worst setup path moved from the BIST flag to the pseudo-LRU update, with
more endpoints (536 against 198), since no repair ran with routing
parasitics. The hold misses left in the functional mode are the ``req_data``
ports into the request capture registers, whose clock arrives late. The
scan shift misses are now on functional data pins of scan flops, mostly the
APB write data into core configuration registers, which a shift never
captures, since the scan enable selects the scan input. They are listed, not
excepted.

The slew misses are new. The hold repair put HB4 cells on the fill and
request data ports, next to the pins, and each drives a 60 um wire to its
input buffer (``hold19878``: ``fill_data[89]`` to ``input518/A``). The 18
unbuffered ports are all scan ports, which the stitcher connects after
placement. Why the flow's port buffering leaves them was not looked into;
``s3`` had the same 12 of 25 electrical items passing.

Own checks
----------

``make -k own-checks FLOW_VARIANT=s6`` on the final database: the floorplan
and scan targets are all met (placed utilization 55.2%, SLVT 6.1% of the
cells, 16 chains of 801 and 802 flops, no signal wire above M7), and::

    SCAN_SHIFT PASS
    RESET_X PASS 13 control outputs known for 240 cycles

The clock report fails (``CLOCK_REPORT FAIL``), with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion ps (min, mean, max)
     - skew ps
     - clock slew ps
     - worst port register ps
     - SRAM lead ps
   * - slow
     - 495, 597, 679
     - 184
     - 194
     - -87.3
     - 14 to 38
   * - typical
     - 370, 453, 523
     - 152
     - 197
     - -74.7
     - 11 to 32
   * - fast
     - 302, 373, 439
     - 138
     - 207
     - -67.3
     - 10 to 30

The clock skew of ``clk`` is down from 247 ps on ``s3`` to 184 ps, but the
clock slew doubled, which the sink clusters of ``s7`` address. In scan
shift, ``tck`` reaches the chain flops at 586 to 1,097 ps at SS through the
test and root muxes, against 194 ps at the TAP.

The stop of ``make -k own-checks`` at the clock report showed that
``-k`` cannot carry on inside one recipe, so the broken-tree case and the
routed layer case did not run in that pass. Each own check is now a target
of its own. The two were then run on the same database, and both failed
as they should::

    FAIL clock slew func typical registers: worst 402.2 ps at u_rsp_port.rsp_data[0]$_SDFFCE_PP0P_/CLK, limit 60 ps
    bad_clock_tree: the report failed as expected
    check_floorplan: signal_layers FAILED (1 signal nets with wires above M7)
    check-routing-bad: the check failed as expected

Tree and repair experiments
---------------------------

Three runs start from the same placement to find the next flow. Their
figures are the flow's own after the tree's repair (placement parasitics),
and the clock slew is the clock report's at TT on the same database.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS ps (EnTNS ns, endpoints)
     - hold WNS ps (TNS ns)
     - register clock slew at TT, ps
   * - s6
     - flow of 546e90f
     - -32.9 (-0.32, 41)
     - -57.1 (-8.8)
     - 207.2
   * - s7
     - sink clusters of at most 16 within 30 um
     - -34.2 (-0.43, 45)
     - -57.6 (-10.8)
     - 69.7
   * - s8
     - sink clusters of at most 10 within 20 um
     - -38.8 (-0.76, 104)
     - -59.8 (-11.0)
     - 133.3

In ``s6`` the leaf nets under the clock gates span up to 72 by 108 um with
13 to 16 sinks (``clknet_1_0_0__064339_``), which the default clustering
leaves as one net. The worst pin of ``s7`` is on a leaf 77 um tall that the
30 um bound did not split. The tighter bound of ``s8`` made both slew and
setup worse, so ``s7``'s setting is now in ``flow/config.mk``.

Run ``s6g`` repeats the global routing of ``s6`` with a hook that repairs
design rules and setup, not hold, with routing parasitics
(``flow/hooks/grt_repair.tcl``), on 2 threads beside the sign-off::

    grt_repair: before repair, setup WNS -73.2 ps, TNS -7135.0 ps, hold WNS -65.9 ps
    [INFO RSZ-0034] Found 16 slew violations.
    [INFO RSZ-0045] Inserted 120 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 477 instances: 92 up, 0 up match, 0 down, 385 VT
    grt_repair: after repair, setup WNS -21.8 ps, TNS -130.3 ps, hold WNS -70.3 ps

The repair took 46 minutes and the stage 1 h 18 min, of which 28 minutes
were pin access on two threads. Setup went from -73.2 to -21.8 ps, against
-88.6 ps routed without it on ``s6``, and hold lost 4.4 ps. The hook is now in
``flow/config.mk``. A start of detailed routing on ``s6g`` read the
rewritten guides and began its first iteration with no guide warning
(``guideIn read 300000 guides``), and was then stopped, so the routed
effect of the hook is not yet measured.

What this calls for
-------------------

The next pass is one ``make signoff`` from a clean checkout with the tree
and routing hooks above. Beyond it, the port registers need their own
clock arrival (they come 63 to 82 ps early, behind clock gates), the input
port hold buffers must sit near the input buffers or be replaced by a
repair with routing parasitics, the stitcher's scan ports need buffers, and
the scan shift misses on functional data pins need either a proof that the
scan enable deselects them or hold repair in shift.

.. image:: route_s6.png
   :width: 320
   :alt: routed layout of run s6
