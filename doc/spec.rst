LLC bank specification
======================

``llc_bank`` is one bank of the last-level cache of a high-reliability server
processor. The processor has 32 LLC slices of eight banks each, 16 MiB in all.
A bank holds 64 KiB as 128 sets of eight 64-byte ways, each line with a MESI
state, and it keeps working with failing SRAM cells. Every array is protected
by SECDED, a fault map keeps failing lines and ways out of use, and a line
whose corrected errors keep coming back is moved to a spare line. A patrol
scrubber reads every line in the background.

The bank is built in ASAP7 for 1.067 GHz (0.937 ns) at SS, 0.63 V and 100 C,
with hold also checked at FF. It contains about 50,000 cells and 14 SRAM
macros and is implemented flat, as one level whose top module is
``llc_bank``. What you see at its ports and registers is defined in the LLC
bank interface, which this document does not repeat. This document describes
how the bank meets that contract, and where a rule inside the bank matters to
verification, it is stated here.

The one sizing parameter is ``SPARE_LINES``, the number of spare-line entries,
which may be 16 to 32. It is 16, because the first synthesis gave 79,792
cells at 32 entries and 75,758 at 16. It sets the number of CAM entries and
spare bad bits. The spare macros stay at full size whatever its value, and
throughput does not depend on it.

Addresses
---------

The fields of a request address are those of the LLC bank interface
(Addresses). The set index ``addr[12:6]`` is the row of every tag macro and
the upper seven bits of every data macro row. The tag is ``addr[43:21]``, 23
bits. It leaves out the bank select bits, because every request that reaches
the bank carries ``bank_id`` there, so the line address of a victim is rebuilt
as {tag, ``bank_id``, set} for ``wb_addr``.

Storage
-------

Arrays
~~~~~~

None of the macros has a write mask, so every write replaces a whole row.

.. list-table::
   :header-rows: 1

   * - array
     - instances
     - row address
     - row contents
   * - tags
     - 4 x fakeram7_128x64 (``u_tag_sram_0`` to ``u_tag_sram_3``)
     - set
     - macro *m*: the code word of way 2m in bits 31:0 and of way 2m+1 in
       bits 63:32
   * - data
     - 8 x fakeram7_2048x39 (``u_data_sram_0`` to ``u_data_sram_7``)
     - {set, way, beat}, 11 bits
     - macro *k*: bits 32k+31:32k of the beat, data in bits 31:0 and the
       (39,32) check in bits 38:32
   * - spare data
     - fakeram7_64x256 (``u_spare_data_sram``)
     - 2e + beat for spare entry *e*
     - the beat, as two 128-bit halves (bits 127:0 and 255:128)
   * - spare check
     - fakeram7_64x21 (``u_spare_check_sram``)
     - the same rows
     - the (137,128) check of half 0 in bits 8:0 and of half 1 in bits
       17:9, with bits 20:18 written 0

A data access reads or writes one beat across all eight data macros at the
same row. The spare macros have room for 32 entries, and the rows of entries
at and above ``SPARE_LINES`` are never used.

Tag entries
~~~~~~~~~~~

A tag entry is 26 data bits under (32,26) SECDED.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 22:0
     - tag, ``addr[43:21]``
   * - 24:23
     - MESI state: 0 I, 1 S, 2 E, 3 M
   * - 25
     - reserved, written 0

An entry whose data bits are all zero is invalid. All three codes are Hsiao
codes with the data in the low bits and the check bits above, and all-zero
data encodes to all-zero check bits. An array that holds zeros, after reset
initialization or after BIST, therefore reads as empty and error-free.

Because a tag write replaces both ways of a row, the partner way is always
written as well. Its value is taken from the lookup's corrected read, merged
with every tag write to that row issued since the read. When the partner's
read was uncorrectable, its raw 32 bits are written back unchanged, so that
it stays uncorrectable and never gains fresh check bits.

Poisoned words
~~~~~~~~~~~~~~

A fill beat that arrives with ``fill_err`` is stored poisoned. Each of its
words is written as its normal code word with the two lowest check bits
inverted. Every decoder reports such a word as uncorrectable, so the error
travels with the line until it is overwritten.

State in flops
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - size
     - contents
   * - spare-tag CAM
     - ``SPARE_LINES`` entries
     - valid, set (7), tag (23) and MESI state (2) of each spare line
   * - fault map
     - 1,024 + 8 + ``SPARE_LINES`` bits
     - a retired bit for each line {set, way}, a disable bit for each way, a
       bad bit for each spare entry
   * - tag-loss flags
     - 128 bits
     - one for each set
   * - pseudo-LRU
     - 7 bits a set
     - tree pseudo-LRU state
   * - corrected-error table
     - 16 entries
     - valid, line {set, way} or spare entry (11), count (4), and whether it
       counted during the current patrol pass
   * - miss entries
     - 4
     - set, tag, reserved victim way and the request
   * - request queue
     - 4 requests, 8 beats
     - behind the capture register, with the write beats
   * - response queue
     - 8 beats
     - six queued beats and two output entries
   * - fill buffer, line buffer, correction buffer
     - 512 bits each
     - a buffered fill, a line on its way out or into a spare, and a line
       being corrected with its word mask

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
     - placed
   * - ``req_port``, ``rsp_port``
     - capture registers and skid buffers. Every port bit goes straight to or
       from a flop.
     - north edge
   * - ``access_pipe``
     - slot scheduling, arbitration, hazard control and the stage registers
     - north band
   * - ``tag_lookup``
     - the four tag macro wrappers, (32,26) correction and the eight-way
       compare
     - north band, centre
   * - ``spare_cam``
     - the spare-tag CAM, searched in the tag-read cycle
     - north band
   * - ``fault_map``
     - retired, disable and spare bad bits, with the APB and BIST load ports
     - north band, beside ``tag_lookup``
   * - ``replacement``
     - pseudo-LRU, which skips retired, disabled and reserved ways
     - north band
   * - ``data_slice`` (four)
     - two data macros, their (39,32) encoders and decoders, staging
       registers and BIST collars
     - channel of each macro pair
   * - ``spare_store``
     - spare macro wrappers with (137,128) encoding and decoding
     - north band, east
   * - ``miss_unit``
     - miss entries, fill requests and fill writes
     - east column
   * - ``wb_unit``
     - line buffer and the writeback channel
     - east column
   * - ``scrubber``
     - patrol, the corrected-error table and migration to a spare
     - north band
   * - ``apb_regs``
     - APB slave in the ``pclk`` domain, its handshake into the core domain,
       and the register file
     - west column
   * - ``jtag_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST data registers
     - west column
   * - ``mbist``, ``mbist_collar``
     - March C- sequencer and fault-map loader, and one collar for each macro
     - sequencer in the west column, collars beside their macros
   * - ``secded_*``
     - one encoder and one decoder module for each code
     - with their users
   * - ``sram_*``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``,
       ``scan_clock_ctrl``
     - wrappers for macros, clock cells and synchronizers
     - with their users

Access pipeline
---------------

Slots
~~~~~

The pipeline works in slots of two cycles. In each slot the tag macros do one
lookup and one write, and the data macros move one line as two beats, beat 0
in the first cycle and beat 1 in the second. Every slot follows the same
timeline, whatever it serves. A read hit runs as follows, where cycle 0 is
the cycle in which the request beat is transferred at the port.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - request transferred and captured at the port
   * - 1
     - arbitration, tag macros read, spare CAM searched
   * - 2
     - tag words out and all eight entries corrected and registered, the
       set's retired, disable, tag-loss and pseudo-LRU bits read and
       registered
   * - 3
     - compare masked by retired and disabled ways, spare hit merged, victim
       chosen on a miss, replay decided
   * - 4
     - tag write, data macros read beat 0 at {set, way, 0}, spare macros read
       on a spare hit
   * - 5
     - beat 0 corrected in the channel and registered, spare beat decoded and
       registered, beat 1 read
   * - 6
     - beat 0 carried north, merged with the spare beat, response register
   * - 7
     - beat 0 on the response port
   * - 8
     - beat 1 on the response port

The first beat leaves in cycle 7 whatever the arrival phase, which keeps one
cycle of the specification's 8-cycle limit in reserve for the north-band
crossing. Correction and the spare merge fit these stages and add none.
A slot's error events (the log entry, the interrupt bits, the error
counters and the count in the error table) are formed in cycle 6, once both
beats are seen, and registered, so that they take effect one cycle later.
Beat 1's correction flags come straight from the channel correction, and
the counters behind them would otherwise follow the macro read and the
correction in one cycle.

A slot may start two cycles after the previous one, unless the tag macros are
being written in that cycle. A slot writes its tag three cycles after it
starts, so a slot three cycles after the previous one starts only if that one
wrote no tag. An idle pipeline starts a slot in the cycle a request arrives,
so a lone request never waits for slot phase.

Each lookup's data slot reads either the hit line or, on a miss, the victim,
so a dirty victim reaches the line buffer without a slot of its own. A
write-line hit writes its two beats in its data slot and its tag (state M) in
its tag write.

Slot order
~~~~~~~~~~

When several users want the next slot, it goes to the first of these:

1. a fill whose two beats are buffered
2. a deferred response (below)
3. a correction or a migration that has waited 63 slots
4. a patrol visit that has waited 1,024 slots
5. a fault-map eviction
6. the oldest request at the port
7. a correction, then a migration, then a patrol visit

A stream of hits therefore never starves a fill, and a correction or
migration is served within 64 slots.

Response beats are reserved when a slot is arbitrated, two for a read and one
otherwise, and a slot that needs fewer gives the rest back at compare. The
response port holds eight beats, counting its two output entries. When
``rsp_ready`` is low, arbitration stops for lack of reserved room, and a slot
already in flight is never stopped.

Request port
~~~~~~~~~~~~

The request port has a capture register, loaded from the pins every cycle,
and a queue of eight beats behind it, which holds four requests with their
write beats. A write-line starts only when both of its beats are held. A
misrouted request takes a slot like any other but changes no state, and it
is answered with ``rsp_err`` as the LLC bank interface describes.

A beat stays in the queue until its slot has left compare, because a replay
issues it again. ``req_ready`` is registered, so it is high only while the
queue has room for the beat in the capture register and one more. A stream
of write-line hits at one every two cycles holds four or five beats,
counting the one in the capture register. A forced patrol slot leaves the
stream one request behind, which it cannot make up, so after a few such
slots the queue holds six to eight beats and ``req_ready`` falls for one
cycle within a patrol slot. The stream then loses only the patrol's slots.

Hazards
~~~~~~~

Hazards between lookups in flight are resolved at compare, not at the port,
so repeated hits to one set do not stall. These rules apply:

- A lookup takes by bypass every tag write to its row issued after its own
  tag read. With the slot timeline above there is at most one, the tag write
  of the slot before it, and it is merged at compare. Taking only the writes
  still pending would let the second of two back-to-back writes to partner
  ways restore the first way's old state.
- A lookup whose set gained a miss, a fill or a migration in the cycle it
  arbitrated or later is replayed from the request port, ahead of younger
  requests. Without the replay, a write-line to the victim of a miss could
  hit the victim and then be overwritten by the fill. The arbitration cycle
  counts because the port's own set check reads the registered state of the
  cycle before.
- A correction is cancelled by any later write to the tag or data of its
  way, whether it is still waiting for its slot or already issued, and it
  rewrites only the words that were corrected. The way, rather than the
  line, is watched, so that a correction never lands on a line that has
  replaced the one it read (a victim clear followed by a fill).
- A pseudo-LRU update writes only the three bits on the accessed path, so
  two lookups to one set in consecutive slots both leave their update. The
  set's bits are read in cycle 2, after the compare of the slot before.

Replay is decided at compare. The request and every younger request go back
to the port, which issues them again in order. A request is replayed when:

- Its set has a miss outstanding, a migration under way, a fault-map hold,
  or a deferred response still to leave.
- It misses while every miss entry is in use. The port then waits for a free
  entry.
- It needs the line buffer for a dirty victim, the flush of an M line or a
  write-line without allocation, and the buffer is busy. The port then waits
  for the buffer.
- It is a flush of a line that the line buffer holds as a writeback, or
  whose second writeback beat is still owed. The port waits until the buffer
  is free.
- It is a write-line that misses and whose victim is M. The victim moves to
  the line buffer in this slot, and the write-line runs again into the
  emptied way.

A request to a set that has a miss outstanding, a migration under way or a
fault-map command evicting it waits at the request port with ``req_ready``
low, and no later request overtakes it. This blocks the port for the memory
latency when a request follows a miss to the same set. No target depends on
it, and it keeps the miss handling simple.

Misses, fills and writebacks
----------------------------

Misses
~~~~~~

Up to four read misses to different sets are outstanding at once, one in
each miss entry. A way can be allocated when it is neither retired, disabled,
being disabled nor reserved by another miss. The victim is the lowest
allocatable way whose tag entry is uncorrectable, else the lowest empty
allocatable way, else the way found by walking the tree from its root,
turning at each node toward the half that holds an allocatable way and
following the node's bit when both halves do. Read hits, write-lines and
fills point the three nodes on their path away from the way they use.
Flushes change nothing.

The victim is read in the lookup's own data slot and invalidated in the
tag array at compare, and the miss entry keeps its way. If the victim was M,
its beats go to the line buffer and leave on the writeback channel.

The miss then sends its fill request, with its miss entry (0 to 3) as
``fill_req_id``. When both fill beats are buffered, the fill takes the next
slot. At its compare it checks that the way can still be allocated, writes the
two beats and the tag (S for read-shared, E for read-unique), and forwards the
beats to the response port. If a fault-map command has meanwhile retired or
disabled the way, the fill is forwarded only and never written into it.

A write-line that misses takes no miss entry, because its two request beats
are the whole line. A clean or empty victim is overwritten in the same slot.
A flush invalidates the line and, if it was M, writes it back. A flush is
answered only when no writeback of its line is left in the line buffer or
owed as the tail of a cut writeback, even when the line was already invalid,
so that memory holds the line when the response leaves.

When no way of a set can be allocated, a miss in that set is served without
allocation. A read still takes a miss entry, for the fill ID and for the
set's order, and its fill is forwarded to the requester alone. A write-line
goes straight to the writeback channel.

The flush of an M line and a write-line without allocation are answered only
after both writeback beats have been accepted. Their response is sent by a
deferred-response slot, and requests to the set wait at the port until it has
left, which keeps responses for one set in request order. Responses for
different sets may leave in any order.

Line buffers
~~~~~~~~~~~~

The bank has one fill buffer and one line buffer, each a whole line. Fill
beats are taken whenever the fill buffer is free, so ``fill_ready`` is low
for about four cycles while a buffered fill waits for its slot and is
written. The line buffer in ``wb_unit`` holds dirty victims, flushed lines,
write-lines without allocation, lines evicted by fault-map commands, and the
copy of a migrating line. Both beats stay in their registers while the line
is sent, and a registered select shows beat 0 and then beat 1 on
``wb_data``, so that ``wb_ready`` reaches only the select and the line state.
Likewise the response port shows its two output entries in turn, and
``rsp_ready`` moves only their valid bits, the head and the credits; an entry
is loaded only when its registered valid bit says it is free.

A fill request for a line that the line buffer holds as a writeback not yet
fully accepted waits until it is. The memory controller must in turn complete
a fill only after any writeback to the same line that it accepted before the
fill request. Together these keep a later read from fetching stale data while
the dirty copy is still on its way to memory.

A writeback that has sent its first beat always sends its second, even across
a core reset. The same holds for a read response cut after its first beat.
The flags that finish them survive ``rst_n`` and are cleared only by the
power-up reset, a ``reset_sync`` on the core clock that is asserted while
``rst_n`` and ``presetn`` are both low. Their address and ID registers have
no reset. After ``rst_n`` the tail beat is offered in the first cycle, with
data 0 and ``wb_err`` or ``rsp_err`` high. While a response tail is pending,
the response port starts with one beat of room fewer.

Requests that the bank had taken and not answered when ``rst_n`` asserts get
no response, and the state of their lines is lost, dirty lines included. The
request channel has no beat marker, so the mesh stop must not offer the
second beat of a write-line whose first beat the bank took before the reset,
or the bank would take it as a new request.

Fill synchronization
~~~~~~~~~~~~~~~~~~~~

A core reset clears the miss entries while fills requested before it may
still be on their way. After a core reset, and before any other fill request,
the bank therefore sends one synchronization request (``fill_req_id`` 4,
address 0). It is offered one cycle after the reset is released, or, when a
cut writeback is still owed its second beat, once that beat has been
accepted. Without that wait, a read of the lost line could be filled from
memory before the ``wb_err`` beat marks it, and would return old data as good.

The controller answers the request with a single beat, and only after every
fill requested before it has been returned or cancelled. Until that answer
arrives, the bank accepts and drops every fill beat and sends no other fill
request. Outside that window, a fill beat whose ID matches no waiting miss
entry is also accepted and dropped.

A flag records a synchronization request that has been sent and not yet
answered. It survives ``rst_n`` and is cleared only by the power-up reset.
When a core reset finds the flag set, the bank sends no new request and
waits for the answer to the one outstanding. At most one is therefore
outstanding, and since no fill request is sent while it is, its answer
follows every fill requested before any of the resets. Without the flag,
three resets in a row could end the wait at the answer to an older request
while a fill sent between the first answer and the third reset was still on
its way.

This replaces an epoch bit in the fill ID that flipped at every core reset.
After two core resets such a bit is back at its old value, and a fill
requested before the first reset carries the same ID as a new miss in the
same entry, so its stale data would be written under the new miss's tag.

Reliability
-----------

Corrections
~~~~~~~~~~~

A single-bit error is corrected in line on every read of a tag, data or spare
word, and the corrected value is used at once. A read hit or a patrol visit
that corrected data words loads the correction buffer, if it is free, with
the whole line and a mask of the corrected words. The correction then takes a
slot and rewrites only the masked words, each through its own macro's enable.
A corrected tag entry is rewritten with its row when the patrol finds it.
A spare line is corrected on every read, but only a patrol visit rewrites it
(Patrol of the spare entries).

Error table
~~~~~~~~~~~

The 16-entry corrected-error table counts corrected errors by line
{set, way}. A slot adds at most one to its line, however many words it
corrected. Counts come from read hits to ways and from patrol visits, for
data words and for the tag entry of the way that the slot acts on. Reads of
victims, flushes, evictions and migrations are not counted, because the line
is leaving. The copy of a migration is logged, but a victim, flushed or
evicted line is checked and logged only when it is M and written back. A
clean line with poisoned words leaves with nothing logged. Retired ways are
never counted, so a stuck bit in a retired way's tag entry cannot use up the
spare lines.

A spare entry is counted under an entry of its own, marked by one more bit
than a line, and only by patrol visits. A read hit does not rewrite a spare
line, so counting reads would count one flip in a hot spare line at every
read, and a single soft error could then cost the entry.

A line with no entry takes a free one, and an error on a new line is not
counted while the table is full. Counts saturate at 15. An entry that gained
no count during a whole patrol pass is freed at the end of the pass.

Patrol scrubber
~~~~~~~~~~~~~~~

When ``CTRL.SCRUB_EN`` is set, the patrol scrubber asks for a slot after
every ``SCRUB_INTERVAL`` slots and visits the next place of its pass. A pass
visits the 1,024 lines in {set, way} order and then the ``SPARE_LINES``
spare entries in entry order. A visit to a line reads the tags and both
beats of the line, counts corrected errors and hands the corrections to the
correction buffer. At the reset value of 256 slots, a pass of 1,040 visits
takes 266,240 slots, about 0.50 ms. A core reset or a BIST clear starts the
pass again at line 0.

Migration to a spare
~~~~~~~~~~~~~~~~~~~~

When a count, after its increment, exceeds ``ERR_THRESHOLD``, the scrubber
migrates the line to a free spare entry, one that is neither valid nor bad,
chosen at that moment. With ``ERR_THRESHOLD`` at 15 no line migrates, since
counts saturate there. The migration reads the line into the line buffer and
holds requests and fills to the set from then on. It writes both beats into
the spare entry under (137,128) SECDED, writes the CAM entry with the line's
set, tag and state, sets the line's retired bit and clears the way's tag.
From then on the spare copy is found by the CAM in the tag-read cycle.

A migration is not started while the line's way is reserved as the victim of
a miss. Its table entry is kept, and it is tried again at the line's next
count. A
migration whose copy meets an uncorrectable word stops, the line stays where
it was, and its table entry is freed. When no spare entry is free, the line
is written back if M, invalidated and retired, and ``IRQ_STATUS.SPARE_EMPTY``
is set.

Spare entries are filled only by migration, never by replacement. A spare
line stays until it is flushed or its entry is declared bad. A write-line
that hits it writes the spare macros.

Patrol of the spare entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A visit to a spare entry takes the patrol's slot and no other. It reads the
tag row of the line's set, as every slot does, and both rows of the entry
through the (137,128) decoders. An entry that is not valid both when the
slot is arbitrated and at its compare is passed over, so that a visit never
acts on an entry that a flush or a migration changed under it.

When a half of either row is corrected, the visit logs kind 5 with the
line's set and the entry, raises ``IRQ_STATUS.CE``, adds one to the entry's
count and loads the correction buffer. The correction takes its slot as for
a way and rewrites each row that has a corrected half and no uncorrectable
half, through the encoders of the spare store. A row with an uncorrectable
half is never rewritten, because the rewrite would give the damaged half
fresh check bits. That half is logged as kind 6 with ``IRQ_STATUS.UE``, and
the entry keeps its line. The beat goes on reading as uncorrectable, with
``rsp_err`` on a read and ``wb_err`` on a writeback, until a write-line
replaces it. As for a way, an uncorrectable half alone adds no count.

A correction of a spare entry is cancelled by any later write to that entry,
whether it still waits for its slot or has been issued. The writes are a
write-line hit, the copy of a migration, a flush and an eviction.

When the entry's count, after its increment, exceeds ``ERR_THRESHOLD``, the
scrubber frees its table entry and starts the spare-bad sequence of the
fault map on the entry (Fault map). The sequence holds the line's set,
writes the line back if it is M, invalidates the CAM entry and then sets the
entry's bad bit. The line's way has been retired since the migration, so the
bank then holds no copy, and the next access to the line misses and is
filled into another way of its set. Beyond the ``IRQ_STATUS.CE`` of each
counted correction no interrupt marks this, and ``FMAP_SPARE`` and
``SPARE_VALID`` show the result. With ``ERR_THRESHOLD`` at 15 no entry is
marked bad.

The patrol's spare-bad request waits while a fault-map command runs, and it
holds ``STATUS.MAINT_BUSY`` high from the cycle in which it is raised. An
``FMAP_CMD`` write therefore either reaches the sequencer first or ends
with ``apb_pslverr``, as it does during any command, and none is lost.

Uncorrectable errors
~~~~~~~~~~~~~~~~~~~~

An uncorrectable word is never re-encoded as good data. Its flag travels with
the word:

- A read returns ``rsp_err`` on that beat.
- A victim leaves with ``wb_err`` on that beat.
- A fill beat with ``fill_err`` is stored poisoned, logged as kind 7, and
  counted as uncorrectable in ``LOG_COUNT`` with ``IRQ_STATUS.UE``.
- The scrubber does not write it back.
- A migration that meets one stops.

Each event is logged in ``LOG_INFO`` and raises its interrupt bit.

Tag loss
~~~~~~~~

An uncorrectable tag entry in a way that is neither retired nor disabled
means that the bank no longer knows which line that way held. It may have
been a dirty line of any address in the set, and memory then holds a stale
copy of it. The compare that finds such an entry sets the set's tag-loss
flag and raises ``IRQ_STATUS.TAGLOSS`` and ``IRQ_STATUS.UE`` (log kind 4).
Only a slot that reads the tags can find one. A deferred-response slot reads
none, so it sets no flag and logs nothing, even in the slot right after a
lookup that found a damaged entry in another set.
The way keeps its damaged entry until it is chosen as a victim. It is then
retired without a writeback, since its address cannot be trusted, and the
event is logged as kind 8. Note that a lookup of the set after
``LOSS_CLEAR`` finds the damaged entry again and sets the flag again, until
the way has been retired (a fault-map retire command retires it at once).

While the flag is set, a read that misses in the set is answered with
``rsp_err`` on both beats and data 0, and no fill is made. The same holds for
the read that finds the damaged entry, if it misses. Hits in the other ways
are served as usual. The flag stays set until software clears it through
``LOSS_CLEAR``.

Fault map
~~~~~~~~~

Retired lines and disabled ways are never allocated and never hit. A spare
entry marked bad is never allocated. The fault map is loaded in two ways:
by memory BIST, which clears it and then sets the bits it finds, and by the
fault-map commands of the LLC bank interface.

A command that sets a bit first evicts what the bit would hide. Each evicted
line is written back if it is M and then invalidated, and requests to its
set wait at the port while it leaves. Only then is the bit set, so a bit
never masks a live dirty line.

- Retire line evicts the line and sets its bit when the eviction slot ends.
- Disable way closes the way to allocation at once, although its lines still
  hit. It then evicts the way in all 128 sets in turn, each under a hold of
  its own set, and sets the disable bit last.
- Spare bad waits until no migration is using the entry, evicts the entry's
  line if it is valid, and then sets the bad bit. Entries at and above
  ``SPARE_LINES`` are ignored. The patrol runs the same sequence on an
  entry whose count passes the threshold.
- The restore commands clear the bit. The line, way or entry is then empty
  and is allocated afresh.

An eviction slot starts only while the line buffer is free. A fault-map
command that evicts (retire line, disable way, or spare bad on a valid entry)
and is written during a BIST waits, with ``STATUS.MAINT_BUSY`` high, and runs
when the BIST is done. The other commands act at once. The BIST clear does
not cancel a command that the sequencer has accepted.

Memory BIST
-----------

BIST is started through the TAP (``MBIST_START``). The sequencer raises
``bist_hold``, which keeps ``req_ready`` low, waits until the core is idle,
and clears the fault map, the spare CAM, the error table, the tag-loss flags
and the pseudo-LRU state. It then runs an extended March C- on all 14 macros
at once, one operation a cycle::

    {w0; up(r0,w1); up(r1,w0,r0); down(r0,w1); down(r1,w0); r0}

This is 11 operations a row over the 2,048 rows of the data macros, 22,528
cycles. The elements marked up, and the first and last, run from row 0, and
the down elements from row 2047. Every operation is broadcast to all 14
collars, and a collar acts only on row addresses that its macro has, so the
smaller macros are done within the same sweep.

Each collar compares every read with the expected pattern and gives a mask of
failing bits two cycles after the read is at its inputs. The broadcast and
the results pass between the sequencer and the collars without registers,
because the sequencer delays the row address by exactly that latency. The
sequencer loads the fault map from the masks as the test runs:

- A data word with two or more failing bits in one read retires its line.
- A data word whose r1 and r0 reads in the third element fail in two
  different bits together also retires its line.
- A data word with one failing bit is left to SECDED and counted once, at
  the merge read.
- Every failing tag entry retires its line.
- A tag bit that fails in two or more rows within one element also disables
  its way. A stuck tag column therefore retires all 128 lines of its way and
  disables it.
- A failing spare row marks its entry bad. Entries at and above
  ``SPARE_LINES`` are ignored.

The third element is extended by the second read so that a word with one
cell stuck at 0 and another stuck at 1 is caught. In plain March C- each read
of such a word fails in only one bit, so the word is kept, yet any data that
puts a 1 in the first cell and a 0 in the second has two errors. Counting
failing bits per word rather than per bit line keeps a single stuck column
from retiring every line of a macro.

Every retired line is counted once in ``MBIST_FAULTS``. The single-word count
saturates at 127, so a stuck data column, which gives 2,048 such words, reads
127. A failing spare row whose entry is at or above ``SPARE_LINES`` sets the
fail bit but is not counted.

The last elements leave every array at zero, which reads as valid empty
entries, so the bank takes requests again as soon as BIST is done. A core
reset stops a running BIST. ``trst_n`` does not.

Scan test
---------

The bank has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched in
placement order with lengths within 2% of each other. They are shifted by
``tck`` and captured at core rate. ASAP7 has no scan flop with an asynchronous
reset, so every register uses a synchronous reset from a reset synchronizer,
and ``test_mode`` bypasses the synchronizers. The TAP flops and the
synchronizers' asynchronous-reset flops stay off the chains. A lockup latch
joins every chain segment that changes clock domain, and no chain ends on the
first stage of a synchronizer.

Capture clock controller
~~~~~~~~~~~~~~~~~~~~~~~~

Each register domain (``clk`` and ``pclk``) has its root clock from its own
``scan_clock_ctrl``. Its root mux, selected by ``test_mode``, passes the
functional clock while ``test_mode`` is low, so that case analysis on
``test_mode`` gives the raw clock. With ``test_mode`` high the root takes the
output of an inner mux between two clock gates, a shift gate on ``tck`` and a
capture gate on the functional clock. The inner select comes from a flop.

1. Between captures the inner mux selects the shift gate, which follows
   ``scan_en`` from the next falling ``tck`` edge. Its enable also comes from
   a flop, never straight from the pins.
2. After ``scan_en`` falls, as a ``tck`` flop registers it and a
   synchronizer brings it to the domain clock, the controller withdraws the
   shift grant and
   waits until the ``tck`` side echoes that the shift gate is closed. Only
   then does the inner select move to capture.
3. Four functional cycles later the capture gate opens for exactly two whole
   pulses (launch and capture), and the select then returns to shift.

The inner select therefore switches only while both gated clocks are off.
Capture from a free-running clock through a plain mux would give an
uncontrolled number of pulses while ``scan_en`` is low, and nothing would
check that ``scan_en`` had settled at every flop before the first one. With
the controller, ``scan_en`` has four functional cycles to settle, its path is
timed against ``tck`` at the test pins' 9 ns, and each capture has a fixed
pulse count. The controller's flops are cleared asynchronously while
``test_mode`` is low and are off the chains.

The tester must follow these rules:

- Change ``scan_en`` while ``tck`` is high. A change in the low half adds or
  loses one shift pulse.
- Wait eight ``tck`` cycles after ``test_mode`` rises before the first shift.
- Hold ``scan_en`` low for at least 12 ``tck`` cycles (240 ns) for each
  capture, which covers the slower ``pclk`` domain.
- Change ``test_mode`` only while the clocks are low or stopped.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - root
     - drives
   * - ``clk``
     - 0.937 ns
     - ``scan_clock_ctrl`` of the core
     - the cache, MBIST, the core end of both handshakes
   * - ``pclk``
     - 10 ns
     - ``scan_clock_ctrl`` of the APB slave
     - the APB slave and the ``pclk`` end of its handshake
   * - ``tck``
     - 20 ns
     - the port, unmuxed
     - the TAP, the ``tck`` end of the BIST handshake, and every scan flop
       in shift

The three clocks are asynchronous to each other. Signals cross only at the APB
handshake, the BIST handshake, the resets, the interrupt level into ``pclk``,
the BIST status read by the TAP, and the static ``bank_id``. Every crossing
goes through a ``sync_2ff`` or ``reset_sync``, except the BIST status words,
which are quasi-static and qualified by the synchronized done bit. The two
handshakes are four-phase with an idle reset state, and both of their ends
are held in reset while either domain is. Crossings are bounded in timing by
one core period.

Each SRAM clock is gated by its enable inside the wrapper. The SRAM clock
pins are taken off the tree builder's macro tree and hung on the register
tree, where they are clocked a planned 30 to 40 ps before the registers. That
gives the read paths more time and meets the macros' 50 ps hold with few
buffers. Port registers must stay within 46 ps of the mean clock arrival at
every corner, which is 5% of the period rounded down.

The lead is a difference of two tree paths, so it scales with the cell
delays. On run ``c7`` it is 39.5 to 60.7 ps at SS and 28.9 to 42.3 ps at FF,
and a macro at 39.5 ps at SS reads 28.9 ps at FF, so no delay holds one
macro inside the band at both corners. The read paths of
``u_data_sram_0``, ``u_data_sram_7`` and ``u_spare_data_sram`` also use
more than 40 ps of lead at SS. The clock report checks the band in the
functional mode at every corner, and fails on it for ``c7``.

The tree builder puts a chain of delay buffers on ``tck``'s root, ahead of
the branch to the shift gates, which delays every chain register in shift
and balances nothing. The ECO stage takes the chain out and lets its input
net drive its load (about 230 ps less insertion at SS).

The 23 registers of slot 2's tag (``u_access_pipe.miss_alloc_tag``) are
clocked one trunk buffer early, about 40 ps at SS. The tag compare, the hit
decision and the tag write entry all start from them and held most of the
setup misses of run ``c3``, while the registers' own inputs, from slot 1, have
about 200 ps of setup to spare. The clock tree hook gives their leaves twins
on the trunk net one level up, and hold repair covers their inputs.

The four tag macros are clocked one delay cell later than their taps give
(HB3xp67, about 62 ps at SS), which the ECO stage inserts between each tap
and the macro's clock gate. Their address inputs come from the request
queue's entries and the fault map's eviction set through the hazard
compares and the head selection over nine places, about twenty cells, and missed setup by up to 72.9 ps on run
``r2``'s clock tree database, while their reads into the tag registers had
66.4 to 117.2 ps to spare (placement parasitics, SS).

Resets
~~~~~~

``rst_n`` and ``presetn`` assert asynchronously and are released through a
``reset_sync`` in each clock domain that they clear. ``trst_n`` resets the TAP
flops directly, as IEEE 1149.1 requires. Released through a synchronizer, it
would drop the first ``tck`` edges and put the TAP out of step with the
tester. The effect of each reset alone is given in the LLC bank interface
(Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - logic cleared
     - clocks of that logic
     - minimum length
   * - ``rst_n``
     - core, both ends of the APB handshake, both ends of the BIST handshake
     - ``clk``, ``pclk``, ``tck``
     - 40 ns
   * - ``presetn``
     - APB slave, both ends of the APB handshake
     - ``pclk``, ``clk``
     - 40 ns
   * - ``trst_n``
     - TAP, both ends of the BIST handshake, the TAP's status synchronizers
     - ``tck``, ``clk``
     - 20 ns
   * - power-up, ``rst_n`` and ``presetn`` both low
     - the flag of an unanswered synchronization request, the flags of the
       owed writeback and response beats
     - ``clk``
     - 40 ns, both together

Each synchronizer asserts its output at once and holds its domain in reset
until two edges of its own clock after the pin is released. Every stage
register, handshake end and valid bit behind it has a synchronous reset, so
a single edge in reset clears the whole pipeline at once, without draining
it. The readies and valids of the ``clk`` ports (``req_ready``,
``rsp_valid``, ``fill_ready``, ``fill_req_valid``, ``wb_valid``) are also
gated with the reset, so that each falls as soon as ``rst_n`` asserts and not
at the next edge. Their gates take a second ``reset_sync`` of ``rst_n`` on
``clk`` (``u_port_reset``), which drives nothing else, so that the path from
it to those ports does not run through the core reset's buffer tree. Its
release may come one edge before or after the core reset's; the registers
behind the gates are still clear in the first case, and the units count only
the gated transfers in the second, so neither moves a transfer.
``rst_n`` and ``presetn`` each reach the far end of the APB handshake
through a two-stage synchronizer on ``pclk`` or ``clk``. Their 40 ns is four
``pclk`` cycles, two to pass that synchronizer and two of margin, and
``rst_n`` reaches the ``tck`` end of the BIST handshake asynchronously. The
TAP flops and the ``tck`` end of the BIST handshake reset asynchronously, and
the core end of that handshake needs four ``clk`` cycles, so one ``tck``
period (20 ns) is enough for ``trst_n``.

In scan test ``test_mode`` bypasses the synchronizers, so nothing stretches
a reset, and shift clocks every register domain from ``tck``. The 40 ns of
``rst_n`` and ``presetn`` then still hold two ``tck`` edges, and the 20 ns of
``trst_n`` holds the one edge that the core end of the BIST handshake needs.

After ``rst_n`` is released, the core clears the tag arrays one row a cycle
in all four macros together, 128 cycles, and only then sets
``STATUS.INIT_DONE`` and starts taking requests. The APB registers in the
core domain have their own ``reset_sync`` of ``rst_n`` inside ``apb_regs``.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks timed
   * - ``func``
     - ``test_mode`` 0
     - ``clk``, ``pclk``, ``tck``
   * - ``scan_shift``
     - ``test_mode`` 1
     - ``tck``
   * - ``scan_capture``
     - ``test_mode`` 1, ``scan_en`` 0
     - ``clk``, ``pclk``, ``tck``
   * - ``mbist``
     - ``test_mode`` 0, BIST active
     - ``clk``, ``pclk``, ``tck``

Each mode has its own SDC, arranged by clock and interface. In
``scan_shift`` every port is timed at 9 ns against ``tck``, and ``scan_en``
is left free, so that its paths to the shift gate flops and to the scan
enable pins are timed. Every input is driven by BUFx4_ASAP7_75t_R and every
output drives 10 fF.

Floorplan
---------

The outline is a 279.738 um square. The eight data macros stand in a row along
the south edge, 166.6 um tall, in four pairs. The left macro of each pair is
placed MY and the right one R0, so that their pin edges face each other
across a channel of about 12 um. Both macros then have their clock, enable
and address pins at the top, next to the north band, their write data in the
middle and their read data in the lower 68 um. The channel holds the pair's
``data_slice``, which carries corrected read data north in cycle 6 over
about 265 um.

Neighbouring pairs stand back to back, 2 um apart, which holds only their
halos. Every macro has a halo of 1 um. The mouth of each data channel has a
soft blockage from 3 um below the macros' top edge to 3 um above it, so that
the placer keeps the channel entrance free for the wires that leave it.

Above the data macros lies the north band. It holds the port flops along the
north edge, the tag macros at its centre with the fault map beside them, the
spare macros to the east, and the CAM, scrubber, pseudo-LRU and pipeline.
The four tag macros form two MY and R0 pairs facing 8 um channels, side by
side at mid-height of the band. The spare data macro is placed R0 16 um east
of the tags, with the spare check macro just below it, so that their pins
face the tags. The east column holds the miss and writeback buffers beside
their ports, and the west column holds APB, the TAP and the BIST sequencer.
``flow/floorplan.py`` computes these places from the core outline and the
macro and pin lists, which it finds by query.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - ports
   * - north
     - mesh request and response, with ``req_data`` and ``rsp_data`` bits
       64p+63:64p spread over the width of macro pair *p*, the other mesh
       pins over the tag macros, and ``clk`` at the centre
   * - east
     - fill and writeback, with the data pins over the height of the north
       band and the other pins just below it
   * - west
     - APB, TAP, scan, ``test_mode``, resets, ``pclk``, ``tck``, ``bank_id``

Spreading each 64-bit slice over its pair's width keeps the pins within reach
of the channel registers. All 128 data pins of a pair do not fit over a 12 um
channel.

Power grid
~~~~~~~~~~

The cell rails are on M1 and M2. Sparse straps on M5 and M6, at a 5.4 um
pitch, reach the rails and cross the macros' M4 supply pins, which join them
through a macro grid. The main mesh is on M8 and M9, 1.6 um straps at a
12.5 um pitch. Because M6 and M8 both run east to west, M7 straps under the
M9 straps carry the current between them. Signals stay on M1 to M7. The vias
from M6 upwards are given an explicit cut pitch, because the default arrays
break the cut spacing rule.

The bumps lie on a 50 um grid with VDD and VSS alternating, and each bump
feeds the IR-drop analysis as source points on the M9 straps under a pad
16 um across.

Sizes, budgets and margins
--------------------------

Area
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - 8 x fakeram7_2048x39, 20.33 x 166.6 um
     - 27,096 um2
   * - 4 x fakeram7_128x64, 16.72 x 21.6 um
     - 1,445 um2
   * - fakeram7_64x256, 33.25 x 46.8 um
     - 1,556 um2
   * - fakeram7_64x21, 5.51 x 11.2 um
     - 62 um2
   * - cells, about 50,000 at an estimated 0.12 um2
     - 6,000 um2
   * - total
     - 36,160 um2

At 52% utilization the total needs 69,540 um2, a square of 263.7 um. The
flow's first synthesis of the full RTL, at ``SPARE_LINES`` 16, gave 76,024
cells and 40,095 um2 including the macros, about 0.13 um2 a cell. The outline
was therefore fixed when the RTL was frozen, as the square that gave the
frozen RTL 52% starting utilization. It is 279.738 um across, and its core,
inside a 2 um margin, is 275.738 um square (76,031 um2). The limits allow
synthesis up to 100,000 cells. The outline stays fixed as the RTL changes:
the present RTL's cells take 52.998% of the core at synthesis (run ``r2``,
40,236 um2), inside the 52% within one point that the floorplan check
holds by 0.002 points; run ``r1``'s RTL, before the port gates had a reset
of their own, took 53.03% (run ``r1``, 40,259 um2).

Across the south edge the eight data macros, four channels and three gaps
between pairs take 8 x 20.33 + 4 x 12 + 3 x 2 = 216.64 um of the core, which
leaves (275.738 - 216.64) / 2 = 29.55 um for each of the east and west
columns. Above the data macros 275.738 - 166.6 = 109.14 um of the core remain
for the north band.

The largest parts, mapped to RVT cells without timing at ``SPARE_LINES`` 32,
are the request port (13,300 cells for eight beats of 305 bits), the response
queue (10,900 cells for eight beats of 266 bits), the BIST sequencer and the
fault map (9,200 each), the spare CAM (6,900), the access pipeline (6,600)
and the spare store (5,700). Most of the BIST sequencer is the 1,024-bit
record that lets ``MBIST_FAULTS`` count each retired line once.

Timing
~~~~~~

Setup is judged at SS with 5% OCV and 28 ps of uncertainty, and hold at FF
and SS with 8 ps. Long paths are fixed in the RTL until placed slack at SS is
within 5% of the period. The SRAM views are typical only, so they carry a 10%
derate.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - register to register at SS
     - 0.937 - 0.028 uncertainty - 0.047 OCV - setup, about 0.85 ns
   * - SRAM clock to output
     - 218 ps, 240 ps with the 10% derate
   * - tag read to corrected register
     - 240 + 360 (32,26) correction + wire, about 650 ps
   * - data read to corrected channel register
     - 240 + 360 (39,32) correction + 30 wire, about 630 ps
   * - spare read to decoded register
     - 240 + 505 (137,128) correction, about 745 ps, with its own register in
       cycle 5
   * - mesh input to capture flop
     - 0.937 - 0.610 - 0.028 = 0.299 ns
   * - clock edge to mesh output pin
     - 0.299 ns
   * - fill and writeback, each way
     - 0.937 - 0.375 - 0.028 = 0.534 ns
   * - APB, each way
     - 10 - 4.5 - 0.028 = 5.47 ns
   * - TAP and scan pins, each way
     - 20 - 9 - 0.028 = 10.97 ns
   * - crossings and asynchronous inputs
     - at most 0.937 ns, hold not checked

The SRAM clocks arrive 30 to 40 ps early, which adds that much to each read
path and takes it from each path into a macro input.

The decoder figures are the budgets that the pipeline was cut for. A first
mapping of the decoders onto RVT cells at SS, without wires or buffering,
gave 429 ps for (32,26), 407 ps for (39,32) and 699 ps for (137,128) to the
data outputs, and about 100 ps more to the uncorrectable flag. With those
figures the tag path takes about 720 ps and the data path about 680 ps,
inside the 0.85 ns window, while the spare path takes about 940 ps and fits
only with faster cells. Synthesis therefore maps with LVT cells first and
may use SLVT cells within the specification's 35% share.
These are estimates until placed timing is available.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Sustained read hits deliver 64 bytes a slot, 32 bytes per 0.937 ns, which is
34.15 GB/s. With no free slot, the patrol takes one slot after every 1,024
without one, so at most one slot in 1,025 is lost and the bank still
delivers 34.12 GB/s, against the specification's 34.0 GB/s. A forced slot
every 1,024 cycles would have cost 0.2% and left 34.08 GB/s. The visits to
the spare entries come out of the same patrol slots, so they lengthen a pass
and leave this figure unchanged. Corrections, migrations and the eviction of
a bad spare entry take further slots only when errors occur.

Write-line hits take one slot each in the same way, and the request queue
holds enough beats to keep a stream of them at one a slot, so they reach
the same figure.

The first beat of a read hit leaves in cycle 7, against the limit of 8.

Power
~~~~~

The bank draws about 60 mW under the sustained read-hit workload with the
scrubber running. The SRAMs draw at most 24.2 mW, with all 14 at one access
per cycle:

.. list-table::
   :header-rows: 1

   * - macro
     - at one access per cycle
     - energy per access
     - count
     - total
   * - fakeram7_2048x39
     - 2.4 mW
     - 2.25 pJ
     - 8
     - 19.2 mW
   * - fakeram7_128x64
     - 0.9 mW
     - 0.84 pJ
     - 4
     - 3.6 mW
   * - fakeram7_64x256
     - 1.2 mW
     - 1.12 pJ
     - 1
     - 1.2 mW
   * - fakeram7_64x21
     - 0.2 mW
     - 0.19 pJ
     - 1
     - 0.2 mW

Under the workload the data macros are accessed every cycle and the tag
macros about one cycle in two, so the SRAMs draw an estimated 21 mW.
Sign-off reads the power over the read-hit window of ``test=workload``,
between its ``read_window_start_ns`` and ``read_window_end_ns`` figures, and
not over the write-line stream that follows it.

The kit's SRAM Liberty charges 1.345 pJ on every clock edge whatever the
size, which is 2.87 mW for a macro clocked every cycle and would add about
16 mW. Sign-off therefore reads run-time copies of those views, made by
``flow/sram_liberty.py``, whose clock-pin energy gives the figures above.
Because each SRAM clock is gated by its enable, that energy is spent only on
accesses. No other SRAM power is added. These SRAM figures rest on the kit's
typical-only abstract views and are estimates.

IR drop
~~~~~~~

The specification allows 3% static drop on each rail at 1.25 times the
workload power. Static drop is linear in the load current, so the limit at
workload power is 3% / 1.25 = 2.4%. The whole of that share belongs to this
level. At the typical corner's 0.7 V it is 16.8 mV.

BIST run time
~~~~~~~~~~~~~

The extended March C- takes 11 x 2,048 = 22,528 cycles of operations. The
sequencer needs one more cycle to see the core idle and five to drain the
collars after the last operation, so a start on an idle core ends 22,534
cycles later, 21.1 us at 0.937 ns. The specification allows 25,000 cycles
from the TAP start to done, which leaves 2,466 cycles for quiescing the
traffic in flight and the start handshake from ``tck``.

Verification figures
~~~~~~~~~~~~~~~~~~~~

The testbench prints four figures, which the limits hold.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - limit
   * - ``read_bandwidth_gbps``
     - ``test=workload``, sustained read hits
     - at least 34.0
   * - ``write_bandwidth_gbps``
     - ``test=workload``, sustained write-line hits
     - at least 34.0
   * - ``hit_latency_cycles``
     - ``test=latency``, worst of both arrival phases
     - at most 8
   * - ``mbist_cycles``
     - ``test=mbist``, from ``MBIST_STATUS`` and checked against the bench's
       own count
     - at most 25,000

Sign-off's ``mutants`` check passes. Four of its drawn mutants survived the
bench up to commit 14df6c9 (sign-off run ``mut_fix``). One of them, bit 1 of
``migrate_line`` stuck at 1 in the compare that frees the migrated line's
error-table entry, is now killed by a check in ``test=migrate``: a line in
way 2 keeps its count while the line in way 0 of its set migrates, and then
migrates at its next count (``make migrate-release-bad`` runs the bench on
that mutant, which fails; sign-off runs ``mut_head`` on commit b81b14a and
``mut_c4`` on commit c388499 leave the other three). The bench leaves
those three alive, for these reasons:

- ``data_slice``: bit 35 of the echo code stuck at 0 in slice 2's decode
  input. The echo path takes a fill beat, or a write-line sent straight to
  memory, back through the decoder. A good word then has one wrong bit at
  most, which the decoder corrects, and echo slots count no corrected
  error. A beat with ``fill_err`` is poisoned in every word, so ``rsp_err``
  stays high whatever slice 2's word decodes to, and such a beat carries no
  defined data. No port shows this mutant. This was found by reading the
  RTL and was not proved by a tool.
- ``scan_clock_ctrl``: the core shift clock gate's enable stuck at 0. The
  bench never shifts. ``tests/scan_clock/run.sh``, in ``make test``, fails
  on the same fault in the module (``tests/faults/shift_gate_closed.patch``
  in sign-off's ``faults`` check).
- ``reset_sync``: ``test_mode`` stuck at 1 in the bypass of the TAP's core
  link reset synchronizer (``test_mode ? rst_n : released``), reported
  under the name ``u_apb_clock.u_grant_echo_sync.rst_n`` of the same net.
  The synchronizer then passes the raw reset in functional mode, which
  moves the release by two core cycles, less than one ``tck`` period, and
  the bench cannot see that at the ports. ``tests/reset_sync/run.sh``, in
  ``make test``, fails on the same fault in the module
  (``tests/faults/reset_sync_bypass_stuck.patch`` in sign-off's ``faults``
  check).

Protocol models
---------------

The miss, fill, writeback and migration protocol was model-checked in Murphi
before the pipeline and miss handling were written. ``make model`` runs the
two models with rumur and fails when a property fails.

The line protocol model follows one line through the messages between the
mesh stop, the bank and the memory controller, with migration to a spare,
fault-map commands on the line's way and spare entry, ``fill_err`` and up to
two core resets with the synchronization request and the finishing beats. A
message that a state does not expect is an error. The pipeline model steps
the access pipeline cycle by cycle for one set, with two ways in one tag row
and three lines. It holds the tag row, one miss entry, a victim buffer of two
entries and one pending correction, with only the stalls, bypasses and
replays stated in this document. Both models check ownership, data (as a
version number of the line), order and deadlock, and each runs in well under
five minutes.

``make model`` also removes each rule in turn and requires a counterexample.
This shows R1, R2, R3, R5, R10 and the two-reset case of R26, and it shows
that each rule that the models added to the plan is needed:

- The replay counts a miss registered in the lookup's arbitration cycle.
- A correction is cancelled by a write to its way, also once issued.
- The synchronization request waits for the tail of a cut writeback.
- A flush waits for any writeback of its line.
- A miss whose dirty victim finds the victim buffer full is replayed.
- A fault-map command on a way reserved by a miss does not let the fill
  into that way.
- A migration holds its set for the whole copy.
- The mesh stop drops a half-sent write-line when the bank resets.

What each model leaves out is listed in Protocol models. The most important
omissions are these. Neither model runs more than two core resets. The
pipeline model has one set, so it has one miss entry and a pseudo-LRU state
of one bit, and it leaves out flushes, migration, fault-map commands, resets,
tag errors and response back-pressure. The line protocol model has no
pipeline timing and no second line, so fills of different lines returned out
of order are not seen there. Error correction beyond one flipped data word,
the error table, tag loss, BIST, and the APB and TAP handshakes are left to
the testbench. The patrol of the spare entries adds no message, because the
spare-bad sequence that it starts is the fault-map command, which the line
protocol model may fire in any state that allows it. The rewrite of a
corrected spare entry and its cancellation are left to the testbench, with
the rest of error correction.
