Scan gating at placement and the clock gate tree (runs f3, f3h, s4)
===================================================================

Runs ``f3`` and ``f3h`` start from the global placement input of ``s2``
(same RTL, commit 8a49e2d) and rerun placement from the stitcher on. They
test two flow changes before the next full run.

Scan ports and placement repair
-------------------------------

The stitcher now gates ``scan_in`` and ``scan_out`` of every chain with the
scan enable and builds the scan enable's buffer tree (1,092 buffers in three
levels over 12,910 pins), both of which the tree stage did before. The
stitched placement then has no path from the test ports into the core
clocks, so placement repair can run after detailed placement
(``flow/hooks/place_repair.tcl``). From ``3_5_place_dp.log`` of ``f3``::

    place_repair: before repair, setup WNS -131.0 ps, TNS -18956.7 ps
    place_repair: after repair, setup WNS -5.0 ps, TNS -13.8 ps
    place_repair: after repair, hold WNS -9.7 ps

The placed-design checks of every mode, the floorplan check (with two new
scan items, the gated ports and the lockup latch at each change of domain)
and the scan shift simulation pass on ``f3``; the floorplan check fails its
bad case and the shift simulation its broken chain.

Clock gate tree
---------------

The tree builder delays the ungated registers behind a chain of six buffers
at the root of their tree, and the registers behind clock gates then arrive
about 90 ps earlier on average (595 ps against 687 ps at SS on the ``s3``
tree). The tree hook now moves buffers of that chain, one at a time, in
front of the clock gates' tree and keeps the count with the least setup TNS
(counted twice) plus hold TNS. On the ``s3`` tree before repair, with the
SRAM gates hung:

.. list-table::
   :header-rows: 1

   * - buffers moved
     - gated registers ps (mean)
     - ungated registers ps (mean)
     - setup WNS ps
     - setup TNS ns
     - hold WNS ps
     - hold TNS ns
   * - 0
     - 595
     - 687
     - -224
     - -60.0
     - -166
     - -184
   * - 1
     - 611
     - 648
     - -189
     - -60.0
     - -115
     - -117
   * - 2
     - 635
     - 621
     - -237
     - -79.2
     - -109
     - -90.9
   * - 3
     - 659
     - 593
     - -287
     - -107
     - -159
     - -130

After the tree's repair (``4_1_cts.log``, functional mode, both corners):

.. list-table::
   :header-rows: 1

   * - run
     - placement repair
     - buffers moved
     - setup WNS ps
     - setup TNS ns (endpoints)
     - hold WNS ps
     - hold TNS ns
     - hold buffers
   * - s2
     - no
     - 0
     - -95.5
     - -8.63 (433)
     - -96.3
     - -45.1
     - 2,649
   * - f3h
     - yes
     - 0
     - -128.5
     - -0.98 (59)
     - -93.6
     - -50.4
     - 2,164
   * - f3
     - yes
     - 1
     - -132.2
     - -1.40 (134)
     - -15.7
     - -1.57
     - 14,057
   * - s4 (``s2`` placement)
     - no
     - 1
     - -100.4
     - -9.26 (492)
     - -22.7
     - -3.69
     - 13,309

With the buffer moved, hold repair no longer stops on paths whose setup
slack it would break (``u_access_pipe.stage_data[140]``, launched by a gated
register 200 ps ahead of the capturing one at FF), so it mends nearly every
hold miss, at the price of about 14,000 hold buffers (2.5% of the area),
most of them on scan shift paths. The worst setup endpoint after repair in
every run is the enable of the response register's clock gate
(``_120844_/ENA``), fed from ``rsp_ready`` through a 610 ps input budget;
the gate is clocked about 224 ps before the registers. Runs ``f3``, ``f3h``
and ``s4`` were stopped after the tree (``s4`` during its global routing).

Run s5
------

Run ``s5`` builds the current commit from synthesis: the RTL with the bank
strap taken off the line compares, every flow change above, and the
response data and id registers kept off the clock gates (69 gates instead
of 70). From ``3_5_place_dp.log`` and ``4_1_cts.log``::

    place_repair: before repair, setup WNS -45.9 ps, TNS -4962.0 ps
    place_repair: after repair, setup WNS -2.1 ps, TNS -4.0 ps
    cts: register root chain of 4 buffers, setup TNS -17169 ps, hold TNS -131298 ps
    cts: 0 register root buffers moved onto the gate tree
    final | 4 | 732 | 71 | 0 | 12 | +0.0% | -35.440 | -100085.5 | -510.9 | 90 | u_tag_lookup.u_tag_sram_3.u_macro/addr_in[5]

Setup after the tree's repair is -35.4 ps over 90 endpoints (-0.51 ns),
against -95.5 ps over 433 for ``s2``, and the response register no longer
appears among the misses. On this tree, moving a root buffer raised the
weighted TNS, so none was moved, and hold repair started from -143 ps at
5,283 endpoints (-120 ps after 3,440 iterations). The run was still in hold
repair when this pass ended.
