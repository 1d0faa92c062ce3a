Runs
====

Each row is one flow run of ``llc_bank`` on ``flow/config.mk``. Slacks are
at SS with 5% OCV and the specification's uncertainty, parasitics estimated
from placement, ideal clocks; hold at FF. WNS and TNS are the worst over
func, scan_capture and mbist (scan_shift has positive setup slack in every
run). Overflow and DRC count are for runs that reached global and detailed
routing.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - area um2 (util.)
     - record
   * - count32, count16
     - working tree after 170be0b
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 40,411 / 39,907
     - `SPARE_LINES from the first synthesis <spare_lines.rst>`_
   * - base
     - snapshot of 00:18, between 170be0b and 562e392
     - 3_3_place_gp
     - -250
     - -545
     - -14.6
     - --
     - --
     - 41,747 (54%)
     - `First placement <place_base.rst>`_
   * - base
     - the same
     - 3_6_place_repair_timing
     - -127
     - -256
     - +1.0
     - --
     - --
     - 41,788 (54%)
     - `First placement <place_base.rst>`_
   * - p2
     - 39a022e
     - 3_5_place_dp
     - -150
     - -234
     - --
     - --
     - --
     - 40,650 (54%)
     - `Placement after the RTL fixes <place_p2.rst>`_
   * - p2
     - 39a022e
     - 3_6_place_repair_timing
     - -2.9
     - -0.011
     - +0.25
     - --
     - --
     - 40,671 (54%)
     - `Placement after the RTL fixes <place_p2.rst>`_
