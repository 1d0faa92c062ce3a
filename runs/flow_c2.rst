Current RTL and flow to global routing, run c2
==============================================

Run ``c2`` is the flow on a fresh clone, through synthesis, floorplan and
placement at commit 28ee509, then from the clock tree on at commit d311787
and global routing at commit f771d2f. Those later commits change only the
clock tree and global routing hooks. It holds the RTL of commit 13bdac1 (the
tag-loss fix and the spare-entry patrol), the fixed outline, the fanout
limit of 32, the 20% slew and capacitance margins and the scan port buffers.
Stages ran on 6 threads. Global routing failed (below), so it has no
routed database.

Results
-------

The checks of continuous integration on its placed database all passed:
``check_floorplan`` (start utilization 52.3% against 52%, 12,851 scan flops
in 16 chains of 803 to 804, 16 of 16 scan ports gated), the flow and mode
checks, the scan shift simulation and its broken chain, and ``signoff run
--early`` (sdc, constrained, exceptions and placement pass).

The tree hook's lines::

    clock_tree: 5296 ungated sinks, 68 gates with 7504 sinks
    clock_tree: 68 gates spread over 668 leaves, 600 clones
    clock_tree: 1137 leaves under a trunk of 127 buffers
    cts: core register arrivals 388.4 to 456.2 ps, mean 416.9 ps
    [INFO RSZ-0046] Found 1179 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 945 hold buffers.
    grt_repair: before repair, setup WNS -72.5 ps, TNS -12803.8 ps, hold WNS -13.5 ps

.. list-table::
   :header-rows: 1

   * - figure (SS, flow's reading)
     - ``t3`` (RTL 340557e, c1's placement)
     - ``c2`` (RTL 13bdac1)
   * - SRAM clock lead after the tree
     - 32 to 41 ps
     - 23 to 38 ps
   * - setup after the repair at the tree
     - -21.9 ps, 8 endpoints
     - -36.5 ps, 515 endpoints
   * - hold after the repair at the tree
     - -17.3 ps
     - -8.4 ps
   * - before the repair after global routing: setup WNS, TNS
     - -58.3 ps, -3.87 ns
     - -72.5 ps, -12.80 ns
   * - global routing overflow (usage)
     - 0 (14.01%)
     - 0 (14.28%)

Cause
-----

Before the repair at the tree, 1,014 endpoints failed setup, 256 of them
``u_rsp_port.rsp_data`` and 248 ``u_wb_unit.wb_data``, then 64
``u_scrubber.table_count`` in the error table, whose key the spare patrol
widened. Two of the
port paths, read on ``c2``'s clock tree database::

    rsp_ready (input, 610 ps budget) -> 8 cells, a 31-load buffer at 72.9 ps
      -> u_rsp_port.rsp_data[2]: slack -6.4 ps, capture clock 401.8 ps
    wb_ready (input, 375 ps budget) -> a 20-load BUFx2 at 85.1 ps
      -> u_wb_unit.wb_data[100]: slack -12.9 ps, capture clock 375.5 ps

Each path is a ready input that enables 256 data registers. With the 5%
derates, the capture clock (401.8 and 375.5 ps) arrives 48 and 74 ps before
the 449.5 ps that the port budget counts from. A port path shares no clock
path with its budget's reference, so the derates act on the whole insertion
of about 420 ps. The late arrivals of the same two capture pins are 472.0
and 443.5 ps against a mean of 416.9 ps, so neither register is early. The
``rsp_data[2]`` leaf is a BUFx12f, the largest of its ladder, and its input
arrives 55 ps after that of its BUFx24 parent, which drives a full branch of
large leaves. The ready-to-data fanout is an RTL matter, for a register on
each ready or a duplicated enable, and the late branch needs a shorter last
trunk level.

Global routing failed
---------------------

The repair after global routing took setup to -30.3 ps (235 endpoints,
-3.35 ns). The hold repair that commit f771d2f added there then found 703
endpoints and inserted 579 hold buffers, but left the worst at -13.3 ps
(from -13.5 ps). Why it did not mend the worst endpoints was not read. The
incremental route after it ended the stage::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The hold repair after global routing is taken out again (commit c8b8b7d
reverts f771d2f). The congestion regions were not read.

Not run
-------

Detailed routing, sign-off, the own checks and the views.
