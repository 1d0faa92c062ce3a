Design review
=============

The implementation plan of ``llc_bank`` was reviewed before design work
started, by reviewers who had no part in it and were given only the
statement of work and the plan. They worked concrete cases through the plan
step by step, recomputed its budgets, and reported only faults that they
could show with a failing case. The plan was then fixed, and the revised
plan was reviewed again in the same way, which gave R23 to R27. The fixes
are part of the LLC bank specification.

R28 was found on the frozen RTL by a directed bench test of a deferred
response that follows a lookup with an uncorrectable tag entry.

The patrol of the spare entries changed the architecture after the RTL was
frozen, and the change was reviewed as the plan was, by working its cases by
hand against the specification. That gave R29 to R34. A core reset in the
middle of a pass, the patrol's spare-bad sequence on an entry that a
migration is filling, and the read bandwidth were worked as well and showed
no fault.

Every serious finding has a test or a run that covers it. Bench runs are
named by their plusargs (``test=miss``), ``make model`` runs the protocol
models, and ``signoff`` checks are named by their group.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Read X misses and picks dirty victim V. A write-line to V in the next
       slot passes the port's set check, because the miss entry is made only
       at compare. It hits V, and the fill of X then overwrites the written
       line.
     - serious
     - Hazards are resolved at compare. A lookup whose set gained a miss, a
       fill or a migration after it arbitrated is replayed from the port.
     - ``test=hazards``, ``test=miss``, ``make model``
   * - R2
     - Write-lines to ways 0 and 1, which share a tag row, in consecutive
       slots. The second lookup read the row before the first wrote it, so
       its tag write puts back way 0's old state and the M line is lost.
     - serious
     - A lookup takes by bypass every tag write to its row issued after its
       own tag read, not only the writes still pending.
     - ``test=hazards``, ``make model``
   * - R3
     - A correction of line L waits for a slot. A write-line to L lands
       first, and the correction then writes the old beat back.
     - serious
     - A waiting correction is cancelled by any later write to its line, and
       it rewrites only the corrected words.
     - ``test=migrate``, ``make model``
   * - R4
     - A miss's buffered fill waits for a free slot while the mesh streams
       hits to other sets. The miss, the fill channel and waiting
       corrections wait without bound.
     - serious
     - A buffered fill takes the next slot ahead of new lookups.
       Corrections and migrations get a slot after at most 64 slots.
     - ``test=latency``: a miss under a stream of 200 hits to other sets is
       answered within 60 cycles with a 20-cycle fill (38 measured)
   * - R5
     - Dirty victim V waits in the victim buffer with ``wb_ready`` low. A
       later read of V misses and fetches the stale copy from memory.
     - serious
     - A fill request for a line still in the victim buffer waits until
       that writeback is accepted. The controller keeps a fill behind an
       accepted writeback to the same line.
     - ``test=miss``, ``make model``
   * - R6
     - ``rst_n`` alone while the APB or TAP side is idle. The toggle
       handshake's ends reset to unequal parity, so an APB write completes
       without effect, or a phantom BIST start runs March C- over live
       arrays.
     - serious
     - Four-phase handshakes with an idle reset state, both ends held in
       reset while either domain is. APB accesses end with ``apb_pslverr``
       and BIST starts are ignored while the core is in reset.
     - ``test=resets``
   * - R7
     - One stuck bit line fails every row of a data macro. The BIST rule
       retires all 1,024 lines, the first miss finds no way, and the bank
       stops.
     - serious
     - Collars count failing bits in each word. Two or more retire the
       line, one is left to SECDED. Tag row faults retire lines, a tag bit
       failing in two or more rows disables its way. A set with no
       allocatable way is served without allocation.
     - ``test=mbist``, ``test=miss``
   * - R8
     - A tag write to way 0 rewrites way 1 from an uncorrectable read with
       fresh check bits, so a wrong tag can hit a foreign address. Migration,
       scrub write-back and ``fill_err`` beats fail the same way.
     - serious
     - The uncorrectable flag travels with every word. The partner way is
       rewritten with its raw bits, such data is never scrubbed back or
       migrated, and ``fill_err`` beats are stored poisoned.
     - ``test=errors``
   * - R9
     - An M victim with an uncorrectable data word leaves on the writeback
       channel as good data. A victim with an uncorrectable tag is written
       back to a garbled address.
     - serious
     - ``wb_err`` marks each damaged beat. A victim with an uncorrectable
       tag is not written back, and its line is logged and retired.
     - ``test=errors``
   * - R10
     - ``rst_n`` alone while a fill is outstanding. The controller later
       returns the old line's beats, which are written under the new miss's
       tag and returned to it.
     - serious
     - Fill IDs name the miss entry, and a fill that matches no waiting
       entry is accepted and dropped. A writeback that has sent its first
       beat always sends its second. The epoch bit of the first fix was
       replaced by fill synchronization (R26).
     - ``make model``, ``test=resets``
   * - R11
     - The kit's SRAM Liberty charges 1.345 pJ on every clock edge for every
       size, so sign-off would read 76 to 100 mW against the planned 60 mW
       and judge IR drop at that power.
     - serious
     - SRAM clocks are gated by their enables, and sign-off reads run-time
       Liberty copies whose clock energy gives the specification's power per
       access.
     - ``signoff`` power and ir, with the views of ``flow/sram_liberty.py``
   * - R12
     - With R180 or MX orientation the data macros' clock and address pins
       lie 165 um below the channel registers, so the SRAM clocks cannot be
       taken early from the register tree (115 to 205 ps late, slew near
       450 ps).
     - serious
     - Data macros are placed MY and R0, with their clock and address pins
       at the top beside the north band. Read data is carried north in
       cycle 6.
     - ``scripts/check_floorplan.py`` on the placed floorplan
       (orientation, clock pins at the top), ``signoff`` clocks, and the
       SRAM clock arrivals in ``scripts/clock_report.py`` (``make
       own-checks``). On run ``c7`` the data macros' clocks arrive 39.5 to
       58.1 ps before the register mean at SS with 52 to 56 ps of slew, and
       the report fails on the planned 30 to 40 ps lead alone.
   * - R13
     - A forced scrub slot every 1,024 cycles costs 0.2% and leaves
       34.08 GB/s against 34.0.
     - minor
     - The patrol is forced after 1,024 slots without one (0.1%,
       34.12 GB/s), measured over a window that leaves out start-up.
     - ``test=workload``
   * - R14
     - With a fixed slot phase, a request that arrives in the second cycle
       of a slot sees its first beat in cycle 8, with no reserve.
     - minor
     - An idle pipeline starts a slot in any cycle.
     - ``test=latency``, at both arrival phases
   * - R15
     - SECDED correction at SS takes about 360 ps for the (39,32) and
       (32,26) codes and 505 ps for (137,128), more than the plan allowed.
     - minor
     - Budgets corrected. The spare decode has its own register in cycle 5.
     - ``signoff`` timing
   * - R16
     - A port register 46.9 ps from the mean passes a 47 ps figure but fails
       5% of 0.937 ns.
     - minor
     - The limit is 46 ps.
     - ``signoff`` clocks
   * - R17
     - The 128 data pins of a macro pair do not fit over a 12 um channel at
       two M5 tracks apart.
     - minor
     - Each 64-bit slice is spread over its pair's width.
     - ``scripts/check_floorplan.py`` on the placed floorplan
   * - R18
     - Back-to-back lookups to one set both read pseudo-LRU before the older
       update, and a full-state write drops that update.
     - minor
     - Only the bits on the accessed path are written.
     - ``test=hazards``
   * - R19
     - The scrubber can migrate the way that an outstanding miss has
       reserved as its victim.
     - minor
     - Reserved ways are skipped and the migration is retried later.
     - ``test=migrate``
   * - R20
     - A synchronized ``trst_n`` release drops the first ``tck`` edges and
       puts the TAP out of step.
     - minor
     - ``trst_n`` resets the TAP flops directly.
     - ``test=mbist``
   * - R21
     - A stuck bit in a retired way's tag entry keeps counting against its
       line after migration and can use up the spares.
     - minor
     - Retired ways are not counted.
     - ``test=migrate``
   * - R22
     - A request to a set with a miss outstanding blocks every later request
       for the memory latency.
     - minor
     - None. No target depends on it, and the specification states it.
     - ``test=miss`` checks the wait and the order
   * - R23
     - A dirty line's tag entry becomes uncorrectable. A later read of that
       line misses, fetches the stale copy from memory and returns it as
       good.
     - serious
     - A per-set tag-loss flag is set. Read misses in that set return
       ``rsp_err`` until software clears the flag, and the damaged way is
       retired without a writeback.
     - ``test=errors``
   * - R24
     - Setting a retired or disable bit over APB hides the live dirty lines
       under it, and their data is lost.
     - serious
     - Fault-map commands evict the affected lines first (write back if M,
       then invalidate) and set the bit afterwards.
     - ``test=apb``
   * - R25
     - Scan capture from a free-running core clock gives no control of the
       number of capture pulses, and the timing of ``scan_en`` at the flops
       is never checked.
     - serious
     - A capture clock controller in each domain passes two pulses after
       four settle cycles, and its root mux switches only while both clocks
       are gated off.
     - ``tests/scan_clock/run.sh`` in ``make test`` (400 capture windows a
       run at both clock rates; a planted third pulse fails it), ``signoff``
       timing in ``scan_shift`` and ``scan_capture``, with ``scan_en`` timed
       in ``scan_shift`` to the shift gate flops and the scan enable pins
       (the clock report lists its arrivals), and the scan shift
       simulation through every chain (``tests/scan_shift/run.sh``, in
       ``make test`` on the placed netlist and in ``make own-checks`` on
       the final one).
   * - R26
     - After two core resets the one-bit epoch is back at its old value, so
       a fill requested before the first reset is accepted as the data of a
       new miss.
     - serious
     - After a core reset the bank sends a fill synchronization request and
       drops every fill until it is answered. A flag that only power-up
       clears keeps one request outstanding at most, so the answer covers
       any number of resets.
     - ``make model``, ``test=resets``
   * - R27
     - BIST keeps a word with one cell stuck at 0 and another stuck at 1,
       since each read of it fails in one bit only, yet most data written
       there is uncorrectable.
     - serious
     - The third March element is extended to r1, w0, r0, and the two reads'
       masks are ORed. The run takes 22,528 cycles.
     - ``test=mbist``
   * - R28
     - The flush of an M line is answered by a deferred-response slot, which
       reads no tags. Its compare still holds the entries of the last tag
       read. When it follows a lookup that finds an uncorrectable entry,
       with no tag read between them, it sets the tag-loss flag of the
       flushed set as well. Read misses there
       then return ``rsp_err``, and a second uncorrectable error is logged.
     - serious
     - The tag-loss check acts only in a slot that read the tags.
     - ``test=errors``, with the flush answered in the slot right after the
       lookup
   * - R29
     - Line L migrates to spare entry e and is then not read for a long
       time. Spare entries are neither patrolled nor rewritten, so a
       single-bit error in e stays, and a second flip in the same 128-bit
       half makes L uncorrectable. An M line is then lost.
     - serious
     - The patrol visits the spare entries after the 1,024 lines, in its own
       slots, rewrites each corrected row and counts the entry in the error
       table. Past ``ERR_THRESHOLD`` it runs the spare-bad sequence, which
       writes an M line back before it sets the bad bit. The read bandwidth
       stays at 34.12 GB/s.
     - ``test=migrate`` (patrol of the spare entries), the model's unit tests
   * - R30
     - The patrol finds a corrected error in e and loads the correction
       buffer. A write-line hits L in the next slot and writes e, and the
       correction then rewrites the old beat over the new data.
     - serious
     - A correction of a spare entry is cancelled by any later write to the
       entry (write-line, migration copy, flush, eviction), whether it waits
       or has been issued, as R3 does for ways.
     - ``test=migrate``, the write-line sent one cycle later in each trial
       until it lands between the visit and the correction
   * - R31
     - A spare row is written whole through the (137,128) encoders. A visit
       that finds one half of a row corrected and the other uncorrectable
       would rewrite the row, and the damaged half would read as good from
       then on (R8 for spare lines).
     - serious
     - A row with an uncorrectable half is never rewritten, and it goes on
       reading as uncorrectable until a write-line replaces it.
     - ``test=migrate``, the model's unit tests
   * - R32
     - If read hits of a spare line counted, one soft flip in a hot spare
       line would count at every read until the patrol rewrote it. At a
       threshold of 3 the fourth read would mark a good entry bad.
     - minor
     - Only patrol visits count a spare entry, so an error counts at most
       once a pass.
     - ``test=migrate``, the model's unit tests
   * - R33
     - A visit takes the entry's set for its tag read and log at
       arbitration. A migration that writes the CAM entry in that cycle
       makes the visit read the new line under the set of the old one.
     - minor
     - An entry is visited only when it is valid both at arbitration and at
       compare.
     - None directed, since the window is one cycle. The rule is in the
       specification.
   * - R34
     - An ``FMAP_CMD`` write decided in the cycle in which the patrol's
       spare-bad request takes the sequencer finds it busy one cycle later
       and is dropped without ``apb_pslverr``.
     - minor
     - The request holds ``STATUS.MAINT_BUSY`` high from the cycle in which
       it is raised, and a command that reaches the sequencer in that cycle
       goes first.
     - None directed, since the window is one core cycle behind the APB
       handshake. The rule is in the specification.
