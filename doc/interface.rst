LLC bank interface
==================

This guide describes what you see at the ports and registers of ``llc_bank``,
one 64 KiB bank of the last-level cache. It is complete enough to verify the
bank from. The internal design is described in the specification
(``doc/spec.rst``).

Ports
-----

Every port is a scalar or a packed vector. Widths are in bits.

.. list-table:: Clocks, resets, strap and test
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 0.937 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``tck``
     - in
     - 1
     - TAP clock and scan shift clock, 20 ns
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, acts directly on the TAP
   * - ``tms``, ``tdi``
     - in
     - 1
     - TAP mode select and data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``tck``
   * - ``bank_id``
     - in
     - 8
     - static strap, the value of ``req_addr[20:13]`` routed to this bank
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use; 1 during scan test
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, used only while ``test_mode`` is 1
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

.. list-table:: Mesh request and response (``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``req_valid``
     - in
     - 1
     - a request beat is offered
   * - ``req_ready``
     - out
     - 1
     - the bank takes the beat in this cycle
   * - ``req_op``
     - in
     - 2
     - 0 read-shared, 1 read-unique, 2 write-line, 3 flush
   * - ``req_id``
     - in
     - 8
     - requester's tag, returned in ``rsp_id``
   * - ``req_addr``
     - in
     - 44
     - byte address; bits 5:0 are ignored
   * - ``req_data``
     - in
     - 256
     - write beat of a write-line
   * - ``rsp_valid``
     - out
     - 1
     - a response beat is offered
   * - ``rsp_ready``
     - in
     - 1
     - the mesh takes the beat in this cycle
   * - ``rsp_id``
     - out
     - 8
     - ``req_id`` of the request answered
   * - ``rsp_err``
     - out
     - 1
     - the beat carries no good data (see Errors)
   * - ``rsp_last``
     - out
     - 1
     - last beat of the response
   * - ``rsp_data``
     - out
     - 256
     - read beat; 0 in the single beat of a write-line or flush response

.. list-table:: Memory controller (``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``fill_req_valid``
     - out
     - 1
     - a fill request is offered
   * - ``fill_req_ready``
     - in
     - 1
     - the controller takes it
   * - ``fill_req_id``
     - out
     - 3
     - 0 to 3: miss entry; 4: synchronization request; 5 to 7 are never sent
   * - ``fill_req_addr``
     - out
     - 38
     - line address, ``addr[43:6]``; 0 for a synchronization request
   * - ``fill_valid``
     - in
     - 1
     - a fill beat is offered
   * - ``fill_ready``
     - out
     - 1
     - the bank takes the beat
   * - ``fill_id``
     - in
     - 3
     - ``fill_req_id`` of the request answered
   * - ``fill_last``
     - in
     - 1
     - last beat of the fill
   * - ``fill_data``
     - in
     - 256
     - fill beat
   * - ``fill_err``
     - in
     - 1
     - the controller could not deliver good data for this beat
   * - ``wb_valid``
     - out
     - 1
     - a writeback beat is offered
   * - ``wb_ready``
     - in
     - 1
     - the controller takes the beat
   * - ``wb_addr``
     - out
     - 38
     - line address, the same on both beats
   * - ``wb_data``
     - out
     - 256
     - writeback beat
   * - ``wb_last``
     - out
     - 1
     - second beat
   * - ``wb_err``
     - out
     - 1
     - the beat carries no good data

.. list-table:: APB (``pclk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - AMBA APB control
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - 1
     - the access ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - the access failed and had no effect
   * - ``apb_irq``
     - out
     - 1
     - level interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0

Every transfer on a valid/ready channel happens in a cycle in which both
valid and ready are high at the rising edge of ``clk``. Once valid is high it
stays high, with its payload unchanged, until the transfer, except when the
sender's own reset asserts. Ready may change in any cycle. The bank never
raises a ready while the logic behind that port is in reset. Its readies and
valids on the ``clk`` ports fall as soon as ``rst_n`` asserts, and no
transfer happens at the next edge.

Addresses
---------

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - byte in line
     - ``addr[5:0]``
   * - set
     - ``addr[12:6]``
   * - slice and bank select
     - ``addr[20:13]``, which must equal ``bank_id``
   * - tag
     - ``addr[43:21]``

A line is 64 bytes and moves as two 32-byte beats. Beat 0 holds bytes 31:0
of the line in ``data[255:0]`` (byte *b* in bits 8b+7:8b), beat 1 holds bytes
63:32.

Requests
--------

Each request receives exactly one response, with its ``req_id``.

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - request
     - request beats
     - response beats
     - effect
   * - 0
     - read-shared
     - 1
     - 2
     - returns the line; a line brought in by it is held as S
   * - 1
     - read-unique
     - 1
     - 2
     - returns the line; the line is held as E, or stays M
   * - 2
     - write-line
     - 2
     - 1
     - writes the whole line, which is then held as M
   * - 3
     - flush
     - 1
     - 1
     - writes the line back to memory if it is M, and invalidates it

A write-line is two consecutive request transfers with the same ``req_op``,
``req_id`` and ``req_addr``, beat 0 first. No other request may come between
them, although idle cycles may. A read response is two beats, beat 0 first,
with ``rsp_last`` on beat 1, and no other response comes between them. The
single beat of a write-line or flush response has ``rsp_last`` high and
``rsp_data`` 0.

A write-line response is sent once both beats are in the cache or, when the
set has no way to allocate, once the line has been handed to the writeback
channel. A flush response is sent once the line is invalid and no
writeback of it is still waiting in the bank, so that memory holds the line
when the response arrives. This covers a line that an earlier eviction left
in the victim buffer.

A request whose ``req_addr[20:13]`` differs from ``bank_id`` is misrouted. It
gets its normal number of response beats, every one with ``rsp_err`` high and
data 0, changes no state and sets ``IRQ_STATUS.MISROUTE``.

The first beat of a read hit leaves on the response port at most 8 cycles
after the cycle in which the request beat is transferred (cycle 0), when
nothing else is in flight and ``rsp_ready`` is high. It is 7 cycles in this
design, whatever the cycle in which the request arrives.

Throughput
~~~~~~~~~~

The bank starts one request every two cycles. With ``rsp_ready`` high and no
misses, a stream of requests of one kind sustains these rates, and any mix of
read and write-line hits keeps one access every two cycles:

.. list-table::
   :header-rows: 1

   * - request
     - sustained rate
   * - read-shared, read-unique hit
     - one every two cycles, both response beats in consecutive cycles,
       34.1 GB/s at 1.067 GHz
   * - write-line hit
     - one every two cycles, both request beats in consecutive cycles,
       34.1 GB/s
   * - flush of a line that is not M
     - one every two cycles
   * - flush of an M line
     - one every 12 cycles with ``wb_ready`` high, because the bank has one
       line buffer for writebacks

The patrol scrubber takes a slot only when no request is waiting, or after
1,024 slots without one.

Ordering
~~~~~~~~

Responses to requests for one set leave in the order of the requests.
A misrouted request is outside this order.
Responses for different sets may leave in any order. A request to a set
that has a miss or a migration outstanding waits at the request port
(``req_ready`` low), and no later request overtakes it.

Requests meeting on one resource
--------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one line, back to back
     - performed in request order; a read after a write-line returns the
       written data
   * - requests to different lines of one set, back to back
     - performed in request order, with no stall when both hit
   * - a request to a set with a miss outstanding
     - waits at the port until the miss has filled its line
   * - a write-line to the victim of an outstanding miss
     - waits at the port (the set has a miss outstanding); the victim's old
       data has been written back, and the write-line then misses and
       allocates again
   * - two lines of one tag row (ways 2m and 2m+1) written back to back
     - both keep their state; the second tag write merges the first
   * - a read of a line whose writeback is still waiting on ``wb_ready``
     - the fill request waits until the writeback is accepted; the
       controller must return that fill after it has written the line
   * - a migration and a request to the migrating set
     - the request waits at the port until the migration ends, and then
       hits the spare copy
   * - a migration that finds the line's way reserved as a miss victim
     - the migration is not started; it is retried on a later patrol visit
   * - a fault-map command and live lines
     - see Fault-map commands
   * - a read miss in a set whose tag-loss flag is set
     - answered with ``rsp_err`` on both beats and data 0, no fill is made
   * - a read that misses when every way of its set is retired, disabled or
       reserved
     - the fill is forwarded to the requester and not allocated
   * - a write-line that misses in such a set
     - sent straight to the writeback channel
   * - the order of fill beats of different fill IDs
     - free: the controller may return fills in any order, but the two beats
       of one fill are never split by another fill's beat

Memory controller channels
--------------------------

A fill request asks for one line. The controller answers with two fill
beats, beat 0 first, both with the request's ``fill_req_id`` in ``fill_id``
and ``fill_last`` on beat 1. A fill beat whose ``fill_id`` matches no
waiting miss entry is accepted and dropped. The bank holds at most four line
fills outstanding.

After a core reset the bank sends one synchronization request
(``fill_req_id`` 4) before any other fill request, unless a synchronization
request sent before the reset is still unanswered. The controller answers it
with a single beat (``fill_id`` 4, ``fill_last`` 1, data ignored) only after
every fill requested before it has been returned or cancelled. Until that
beat arrives, the bank accepts and drops every fill beat and sends no other
fill request. Since at most one synchronization request is outstanding, and
no fill request is sent while it is, its answer covers every fill requested
before any of the resets. This keeps a fill requested before a reset from
being taken as the data of a later miss, however many resets come between.
The flag that records an unanswered synchronization request is cleared only
at power-up (see Resets).

A writeback is two beats with ``wb_last`` on beat 1 and the same ``wb_addr``.
The controller must complete a fill request to a line only after it has
written any writeback to that line that it accepted before the fill request.
A writeback that has sent its first beat always sends its second. When
``rst_n`` cuts a writeback after its first beat, the second beat is the first
writeback transfer after the reset, with ``wb_err`` high and the same
``wb_addr``. A response cut after its first beat is finished the same way,
with ``rsp_err`` high on the second beat. The state that finishes them
survives ``rst_n`` and is cleared only at power-up (see Resets). A writeback
counts as written once its second beat has been accepted, and after a reset
the bank sends its synchronization request only after such an owed second
beat has been accepted, so that no fill can overtake it.

Requests in flight at ``rst_n`` get no response, and their line state is
lost (dirty lines included). The mesh stop must drop every request that the
bank had not answered when ``rst_n`` asserted, and must not offer the second
beat of a write-line whose first beat the bank took before the reset: the
request channel has no beat marker, so the bank would take that beat as a
new request.

Errors
------

The bank never returns or writes back damaged data as good.

.. list-table::
   :header-rows: 1

   * - event
     - what you see
   * - single-bit error in a tag, data or spare word
     - corrected in line, counted against the line, ``IRQ_STATUS.CE``; a
       spare word is counted against its entry, and only when the patrol
       finds it
   * - uncorrectable data word in a read
     - ``rsp_err`` on that beat, ``IRQ_STATUS.UE``
   * - uncorrectable data word in a victim
     - ``wb_err`` on that beat
   * - uncorrectable data word found by a patrol visit
     - logged as kind 2, counted in ``LOG_COUNT``, ``IRQ_STATUS.UE``; never
       written back
   * - uncorrectable tag entry in a lookup
     - the set's tag-loss flag is set (``IRQ_STATUS.TAGLOSS``); later read
       misses in that set answer ``rsp_err`` until software clears the flag;
       when that way is chosen as a victim it is retired without a writeback
   * - ``fill_err`` on a fill beat
     - the beat is stored so that it reads back as uncorrectable, and the
       response beat has ``rsp_err``
   * - a line's corrected-error count passes ``ERR_THRESHOLD``
     - the line moves to a spare entry, ``IRQ_STATUS.MIGRATED``; with no free
       spare entry the line is written back if M, invalidated and retired,
       and ``IRQ_STATUS.SPARE_EMPTY`` is set
   * - a spare entry's corrected-error count passes ``ERR_THRESHOLD``
     - the entry's line is written back if M and invalidated, and then the
       entry's bad bit is set in ``FMAP_SPARE``; ``STATUS.MAINT_BUSY`` is
       high meanwhile

APB registers
-------------

The registers live in the core domain and are reached through a handshake
from ``pclk``. An access takes at least six ``pclk`` cycles. While the core is
in reset an access ends at once with ``apb_pslverr``. An access whose setup
phase begins before the third ``pclk`` edge after ``presetn`` or ``rst_n`` is
released also ends with ``apb_pslverr``. An access to an address not listed below
ends with ``apb_pslverr``. Writes to read-only registers are ignored. Bits
outside the listed fields read 0, and writes to them are ignored.
``FMAP_CMD`` and ``LOSS_CLEAR`` read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4C4301
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``SCRUB_EN``: patrol scrubber on
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``INIT_DONE``, [1] ``MAINT_BUSY``, [2] ``BIST_BUSY``, [3]
       ``BIST_DONE`` (cleared when a run starts), [4] ``BIST_FAIL``, [13:8]
       ``SPARE_USED``
   * - 0x00C
     - ``SCRUB_INTERVAL``
     - RW
     - 0x00000100
     - [15:0] slots between patrol visits; 0 reads as 1
   * - 0x010
     - ``ERR_THRESHOLD``
     - RW
     - 0x00000003
     - [3:0] a line migrates, and a spare entry is marked bad, when its
       count exceeds this value
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``CE``, [1] ``UE``, [2] ``MIGRATED``, [3] ``SPARE_EMPTY``, [4]
       ``TAGLOSS``, [5] ``MISROUTE``, [6] ``BIST_DONE``
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x01C
     - ``LOG_INFO``
     - RO
     - 0
     - last logged event: [3:0] kind, [10:4] set, [13:11] way, [18:14]
       spare entry
   * - 0x020
     - ``LOG_COUNT``
     - RO, write clears
     - 0
     - [15:0] corrected errors, [31:16] uncorrectable errors, each saturating.
       Each count grows by at most one per slot, however many words the slot
       meets.
   * - 0x024
     - ``FMAP_CMD``
     - WO
     - --
     - [2:0] op, [9:3] set, [12:10] way, [17:13] spare entry
   * - 0x028
     - ``FMAP_SEL``
     - RW
     - 0
     - [6:0] set shown by ``FMAP_LINES``
   * - 0x02C
     - ``FMAP_LINES``
     - RO
     - 0
     - [7:0] retired ways of the selected set, [15:8] disabled ways, [16]
       tag-loss flag of the selected set
   * - 0x030
     - ``FMAP_SPARE``
     - RO
     - 0
     - bad bit of each spare entry; bits at and above ``SPARE_LINES`` read 0
   * - 0x034
     - ``SPARE_VALID``
     - RO
     - 0
     - valid bit of each spare entry
   * - 0x038
     - ``LOSS_CLEAR``
     - WO
     - --
     - [6:0] set whose tag-loss flag is cleared; [31] clears every set

``LOG_INFO.kind`` is 1 corrected data, 2 uncorrectable data, 3 corrected tag,
4 uncorrectable tag, 5 corrected spare, 6 uncorrectable spare, 7
``fill_err``, 8 victim retired with an uncorrectable tag.

Fault-map commands
~~~~~~~~~~~~~~~~~~

A write to ``FMAP_CMD`` starts one command, and ``STATUS.MAINT_BUSY`` stays
high until it ends. A write while ``MAINT_BUSY`` is high ends with
``apb_pslverr`` and has no effect. A fault-map command that evicts (retire
line, disable way, or spare bad on a valid entry) and is written during a
BIST waits, with ``STATUS.MAINT_BUSY`` high, and runs when the BIST is done.
The other commands act at once. The patrol runs the spare-bad command itself
on an entry whose count passes ``ERR_THRESHOLD``, with ``MAINT_BUSY`` high as
for a written command.

.. list-table::
   :header-rows: 1

   * - op
     - command
     - effect
   * - 1
     - retire line
     - the line in (set, way) is written back if M and invalidated, and then
       its retired bit is set
   * - 2
     - disable way
     - every line of the way in all 128 sets is written back if M and
       invalidated, and then the way's disable bit is set
   * - 3
     - spare bad
     - the spare entry's line, if valid, is written back if M and
       invalidated, and then the entry's bad bit is set
   * - 4, 5, 6
     - restore line, enable way, spare good
     - clears the bit; the line, way or entry is empty, so it is allocated
       afresh
   * - 0, 7
     - none
     - ignored

While a command evicts the lines of a set, requests to that set wait at the
port. A bit never masks a live line: the line leaves first.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0b0001. Test-Logic-Reset, entered by ``trst_n`` or by five ``tck``
cycles with ``tms`` high, selects ``IDCODE``.

.. list-table::
   :header-rows: 1

   * - IR
     - instruction
     - data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, 0x04C43001
   * - 0x8
     - ``MBIST_START``
     - 1 bit; Update-DR with 1 starts the memory BIST
   * - 0x9
     - ``MBIST_STATUS``
     - 32 bits: [0] done, [1] busy, [2] fail, [31:16] core cycles from start
       to done, saturating at 0xFFFF
   * - 0xA
     - ``MBIST_FAULTS``
     - 32 bits: [10:0] lines retired, [18:11] ways disabled, [24:19] spare
       entries marked bad, [31:25] words with one failing bit (saturating)
   * - others
     - ``BYPASS``
     - 1 bit, captures 0

Memory BIST
~~~~~~~~~~~

``MBIST_START`` is ignored while the core is in reset or a BIST is running.
Otherwise the bank stops taking requests, waits until nothing is in flight,
and clears the fault map, the spare CAM, the error table and the tag-loss
flags. Requests taken but not yet started wait through the run and are then
served from the cleared arrays. The bank then runs March C- with its third
element extended to read 0 again,
{w0; up(r0,w1); up(r1,w0,r0); down(r0,w1); down(r1,w0); r0}, on all
14 macros at once, 11 operations a row. It takes 22,528 cycles for the
2,048-row data macros plus a few cycles of start and finish, within 25,000
cycles. The failing lines are loaded into the fault map as it runs:

- a data word with two or more failing bits in one read retires its line;
  so does a word whose two reads in the third element fail in two different
  bits together;
- a data word with one failing bit is left to SECDED and counted;
- a tag entry that fails in one row retires that line; a tag bit that fails
  in two or more rows within one element disables its way;
- a failing spare row marks its spare entry bad.

The arrays hold zeros afterwards, which every code reads as a valid empty
entry, so the bank takes requests again as soon as ``done`` is set. BIST is
the ``mbist`` mode; a core reset stops it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 40 ns
     - clears the core: pipeline, miss entries, buffers, fault map, CAM,
       error table, registers. The tag arrays are then cleared, one row a
       cycle, and ``req_ready`` stays low until ``STATUS.INIT_DONE`` (about
       140 cycles). APB accesses end with ``apb_pslverr`` and BIST starts are
       ignored while it is low.
   * - ``presetn``
     - 40 ns
     - clears the APB slave and both ends of its handshake; an APB access in
       progress is lost. Cache state and registers in the core are kept.
   * - ``trst_n``
     - 20 ns
     - clears the TAP and both ends of its BIST handshake. A BIST that is
       running goes on.

Each reset asserts at once and is released through a synchronizer in the
domains it clears. ``rst_n`` and ``presetn`` each reach the other domain's
end of the APB handshake through a two-stage synchronizer on ``pclk`` or
``clk``, so 40 ns is four ``pclk`` cycles: two to pass the synchronizer and
two of margin. The TAP flops reset asynchronously, and the core end of the
TAP handshake needs four ``clk`` cycles, so one ``tck`` period (20 ns) is
enough for ``trst_n``.

Power-up is the time when ``rst_n`` and ``presetn`` are both asserted. Only
then are three flags of the core cleared: an unanswered synchronization
request, and the second beat still owed by a cut writeback or a cut
response. At power-up both resets must be asserted together for at least
40 ns.

Scan test
---------

With ``test_mode`` high, the reset synchronizers are bypassed and every
register domain's root clock is selected by ``scan_en``: ``tck`` while it is
high (shift), the domain's own clock while it is low (capture). After
``scan_en`` falls, having been high at a rising edge of ``tck``, each
domain's clock controller waits four of its own cycles, then lets exactly
two whole pulses through (launch and capture), and keeps the clock stopped
until ``scan_en`` rises. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]``; their lengths are given in the test note.
