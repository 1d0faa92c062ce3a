SPARE_LINES from the first synthesis
====================================

The statement of work accepts 16 to 32 spare-line entries after trial
synthesis and asks for the value that comes nearest the planned 50,000
cells. Both ends of the range were synthesized from one snapshot of the RTL
(the working tree after commit 170be0b, with only the default of
``SPARE_LINES`` changed), with the ORFS synthesis of ``flow/config.mk``
(``make synth`` with ``FLOW_VARIANT=count16`` and ``count32``).

.. list-table::
   :header-rows: 1

   * - SPARE_LINES
     - cells (synth_stat, macros and clock gates included)
     - area um2 (macros included)
   * - 32
     - 79,792
     - 40,411
   * - 16
     - 75,758
     - 39,907

Each spare entry costs about 250 cells (CAM entry, compare, bad bit and
valid bit). Neither value reaches 50,000, so the smaller one is nearer, and
``SPARE_LINES`` is 16. Function was neither padded nor cut to move the
count. The largest contributors at this synthesis were the 14,127 flip-flops
(the 1,024 retired bits, the pseudo-LRU state, the line buffers and the
stage registers) and the memory BIST's record of lines already counted
(about 7,400 cells, since reduced: see the run table).

The count exceeds the plan's estimate by about half. The cell limit of the
specification (100,000 planned, synthesis up to 1.5 times that) holds.
