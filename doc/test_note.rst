Test note
=========

``llc_bank`` is tested in production by 16 full-scan chains and by the
memory BIST of its 14 SRAM macros. The pins and registers named here are
defined in the LLC bank interface. Every figure in this note was measured in
run ``c4``, the release 1.0 run, on its final database and netlist unless
the note says otherwise. The repaired RTL (commits 448bee4 to fefd5ab) has
no signed-off layout yet: the sign-off of run ``r3`` fails only on the
distance of 112 ``clk`` port registers from the mean clock arrival at FF
(run record "Port ECO on the repaired RTL's layout, run r3"). On that
run's final database its 14,084 scan flops form 16 chains of 880 or 881
flops with one lockup latch (floorplan check), the scan shift simulation
shifts every chain of its final netlist, also with every scan flop's data
input and every moving synchronizer first stage read as X, and the
four-state reset simulation passes; sign-off's ``faults`` and ``gatesim``
pass there, and scan shift hold passes at every corner (+4.8 ps at FF).

Scan chains
-----------

Every flop of the bank is a mux-D scan flop on one of 16 chains, from
``scan_in[i]`` to ``scan_out[i]``. The flops left off the chains are those
with an asynchronous reset: the reset and handshake synchronizers, the TAP and
the two clock controllers. The chains are ordered by placement. Each scan flop
(SDFHx1) has an inverting output, so a chain of N flops inverts its data N
times. The lockup latch does not invert.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - lockup latch
   * - 0 to 3
     - 806
     - none
   * - 4 to 14
     - 805
     - none
   * - 15
     - 805
     - ``scan_lockup_15``, where the chain passes from the core domain to
       the APB domain

The chains hold 12,884 flops in all. The longest is one flop (0.12%) longer
than the shortest, against the specification's 2%. Chain 15 is the only chain
that changes clock domain. Its latch (DLLx1, transparent while its clock is
low) is clocked from the core register tree and sits between
``u_req_port.capture_data[9]``, the last core flop of the chain, and
``u_apb_regs.apb_prdata[25]``, the first APB flop. It holds the core flop's
previous bit through the high half of ``tck``, so the APB flop, on its own
clock tree, still samples that bit when its clock arrives late.

The figures come from three sources in run ``c4``, which agree:

.. list-table::
   :header-rows: 1

   * - source
     - result
   * - the stitcher's chain report after placement
     - 16 chains, 805 to 806 flops, one lockup latch on chain 15
   * - the floorplan and scan check on the final database
       (scripts/check_floorplan.py)
     - ``scan_chains ok (16 chains, 805 to 806 flops, 12884 of 12884)``,
       ``scan_lockups ok (1 clock domain changes, 0 without a lockup latch,
       1 latches, 0 flops without a clock controller)``
   * - the scan shift simulation on the final netlist (``make scan-shift``)
     - every chain's length as listed, 0 mismatches in a 256-bit random
       pattern on each chain, verdict PASS

The scan shift simulation shifts a marker through every chain of a gate
netlist to measure its length, and then compares a random pattern at every
``scan_out``.

Shift and capture
-----------------

You run scan test with ``test_mode`` high. While ``scan_en`` is high, every
register domain is clocked by ``tck`` and the chains shift by one bit on
each rising edge of ``tck``, at up to 50 MHz. Outside shift, ``scan_in``
reaches no flop and ``scan_out`` is held low. Each fall of ``scan_en`` that
follows a rising ``tck`` edge with ``scan_en`` high gives every register
domain (``clk`` and ``pclk``) exactly two pulses of its own clock, launch and
capture, from its capture clock controller.

1. Hold ``test_mode`` low after power-up, because it is the asynchronous
   reset of the clock controllers, and keep ``clk`` and ``pclk`` running.
2. Raise ``test_mode`` while the clocks are low or stopped, and wait eight
   ``tck`` cycles before the first shift. The controllers hand their domains
   to the shift gate in that time.
3. Raise ``scan_en`` and shift the pattern in. Change ``scan_en`` only while
   ``tck`` is high, because a change in the low half adds or loses one shift
   pulse.
4. Drop ``scan_en`` while ``tck`` is high, at least one rising ``tck`` edge
   after you raised it. Each controller closes its shift
   gate, waits until the ``tck`` side has seen it closed, waits four cycles
   of its own clock and then gives exactly two pulses. The clock then stops
   until ``scan_en`` rises again.
5. Hold ``scan_en`` low for at least 12 ``tck`` cycles (240 ns), which
   covers the slower ``pclk`` domain, then raise it and shift the result out
   while the next pattern goes in.

The reset synchronizers are bypassed while ``test_mode`` is high, so
``rst_n`` and ``presetn`` act at a capture pulse like any other input. While
``rst_n`` is low it also holds the readies and valids of the ``clk`` ports
low, with no pulse.

The pulse count is checked in two places.

.. list-table::
   :header-rows: 1

   * - test
     - netlist
     - result in run ``c4``
   * - capture clock controller test (``tests/scan_clock/run.sh``), 400
       capture windows of random shift length and idle time at each clock
       rate
     - RTL of the controller with the kit's cell models
     - exactly two capture pulses in every window at the core and the APB
       rate, the first at most 76.7 ns (core) and 163.1 ns (APB) after
       ``scan_en`` fell (at commit bc67de8, which registers ``scan_en`` on
       ``tck``; 56.7 and 143.1 ns in run ``c4``), ``SCAN_CLOCK_CTRL PASS``. Sign-off ``faults``
       shows it failing on a controller that gives three pulses.
   * - bench run ``test=resets``, captures counted against a reset's
       release measured in functional mode
     - final netlist (sign-off ``gatesim``, three random starts and all ones)
     - ``req_ready`` back after 65 captures for 131 core edges, ``apb_irq``
       after 2 captures for 5 APB edges, both as two pulses a capture give

What a shift does not use
-------------------------

Two kinds of pin take data during a shift that the chains never see, and
the scan shift constraints do not check their hold (``llc_bank_shift.tcl``,
both kinds; setup stays timed):

- The first stages of the synchronizers, which are off the chains. On the
  routed netlist, ``make scan-shift-stages`` forces X onto every first stage
  whose data input moves during a shift, and all 16 chains must still shift
  their pattern. A first stage holds an unknown value when a shift ends, so
  a test pattern must treat it as unknown at the capture pulses.
- The functional data input of every scan flop, which ``scan_en`` deselects.
  ``make scan-shift-unknown-d`` reads that input as X in every scan flop
  during the shift, and all 16 chains must still shift their pattern.

Each is shown failing on a bad input: the same watcher on the APB register
flops, which are on the chains (``make scan-shift-stages-bad``), and the
scan input read as X (``make scan-shift-unknown-si-bad``). Both checks run
with the functional inputs held and one random pattern. They show that the
chains read neither kind of pin in that run; they are not a proof for
every input and state.

Memory BIST
-----------

The BIST runs March C- with its third element extended to r1, w0, r0 on all
14 macros at once, at core rate. You run it through the TAP with
``test_mode`` low and the core out of reset:

1. Load ``MBIST_START`` (IR 0x8) and shift a 1 into its one-bit data
   register. The run is requested at Update-DR.
2. Load ``MBIST_STATUS`` (IR 0x9). Either poll it or wait in Run-Test/Idle,
   and read it with a Capture-DR after done has reached the TAP.
3. Read ``MBIST_STATUS`` for done, fail and the core cycle count, and
   ``MBIST_FAULTS`` (IR 0xA) for the counts of retired lines, disabled ways,
   bad spare entries and single-bit words.
4. Read the fault map over APB, one set at a time through ``FMAP_SEL`` and
   ``FMAP_LINES``, and the spare entries in ``FMAP_SPARE``.

The bank stops taking requests for the run, waits for the traffic in flight,
and loads every failing line and way into its fault map as the run goes.

Run time
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - source
   * - core cycles from the start to done (``MBIST_STATUS[31:16]``)
     - 22,779
     - 25,000
     - bench run ``test=mbist`` in run ``c4``, the same on the RTL, the
       synthesized netlist and the final netlist
   * - ``tck`` cycles from the Update-DR edge of ``MBIST_START`` until done
       reaches ``MBIST_STATUS``
     - 1,069
     - none
     - ``make mbist-tck`` on the RTL of commit c388499 (the RTL of run
       ``c4``), seed 1

In the bench run the BIST waits for a miss in flight whose fill takes 600
cycles, so the count holds that wait. A start on an idle core is derived in
the specification (BIST run time) as 22,534 cycles, and was not measured in
run ``c4``.

``make mbist-tck`` runs the bench's ``test=mbist`` with a probe that counts
``tck`` edges from the edge that leaves Update-DR to the edge at which the
TAP's done synchronizer rises. A Capture-DR of ``MBIST_STATUS`` on any later
edge reads done. The start request takes four core edges through its
handshake before the count begins, and done passes two ``tck`` flops. The
count therefore follows from the core figure: (22,779 + 4) x 0.937 ns is
1,067.4 periods of 20 ns, and the two flops add two edges to the 1,067 whole
periods. The probe reads names inside the RTL, so it runs on the RTL only.
The final netlist gives the same core count in sign-off ``gatesim``, which
simulates it without delays, so the same ``tck`` count follows there. With
seeds 2 and 3 the bench
gives 22,795 and 22,780 core cycles and 1,070 and 1,069 ``tck`` cycles,
because the seed moves the clock phases and the miss in flight.

Fault-load case on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ``gatesim`` runs every bench run on the final netlist, with the
SRAM models of ``tb/models`` and their fault injection. Its run
``test=mbist`` is the fault-load case. It sticks cells in every macro kind,
starts the BIST through the TAP, reads the results through the TAP and
reads the whole fault map over APB. It then fills the sets concerned and
checks that no retired line or disabled way is allocated. Each expected
entry below follows from the loading rules of the specification (Memory
BIST). Data row r holds set r[10:4], way r[3:1] and beat r[0], a tag row
holds one set with the even way in bits 31:0, and spare entry e uses spare
rows 2e and 2e + 1.

.. list-table::
   :header-rows: 1

   * - injected fault
     - expected
     - final netlist, run ``c4``
   * - ``u_data_sram_2`` row 0x155, bit 9 stuck at 1
     - one failing bit, counted, set 21 way 2 kept
     - kept
   * - ``u_data_sram_5`` row 0x2A7, bit 3 stuck at 0 and bit 30 stuck at 1
     - two bits over the r1 and r0 reads, set 42 way 3 retired
     - retired
   * - ``u_data_sram_6`` column 17 stuck at 0
     - 2,048 single-bit words, no line retired, count saturates at 127
     - 127, no line retired
   * - ``u_tag_sram_1`` row 33, bit 40 stuck at 1
     - set 33 way 3 retired
     - retired
   * - ``u_tag_sram_2`` column 39 stuck at 0
     - way 5 disabled, and its 128 lines retired
     - way 5 disabled in all 128 sets
   * - ``u_spare_data_sram`` row 9, bit 100 stuck at 1
     - spare entry 4 bad
     - bad
   * - ``u_spare_check_sram`` rows 22 and 40, bit 5 stuck at 0
     - entry 11 bad, entry 20 ignored (at or above ``SPARE_LINES``, 16)
     - entry 11 bad, entry 20 not counted

The registers read back as follows in every start (three random starts and
all ones).

.. list-table::
   :header-rows: 1

   * - register
     - value
     - meaning
   * - ``MBIST_STATUS``
     - 0x58FB0005
     - done, fail, 22,779 cycles
   * - ``MBIST_FAULTS``
     - 0xFE110082
     - 130 lines retired, ways disabled 0x20, 2 spare entries bad, 127
       single-bit words
   * - ``FMAP_LINES``, every set
     - disabled ways 0x20, retired set 33 way 3 and set 42 way 3, tag-loss
       flag clear
     - as expected
   * - ``FMAP_SPARE``
     - 0x00000810
     - entries 4 and 11

The run passed (``BENCH PASS``, sign-off ``gatesim`` item
``final/test=mbist``, three random starts and all ones). The bench expects
way 5 retired in every set, compares each set's whole line map, and
requires exactly the 130 retired lines that the loading rules give; on the
final netlist it read ``MBIST_FAULTS fe110082, 130 retired lines in the
fault map, 130 expected``. Run ``c1``'s final netlist had passed an earlier
version of the case, which compared only the count of retired lines.

``make mbist-retire-cut-bad`` shows that the case fails when the BIST stops
retiring lines from failing data words (``tests/cases/mbist_retire_cut.patch``
on a copy of the RTL). It ends with ``BENCH FAIL`` and these lines::

    ERROR [cycle 39502] FMAP_LINES of set 42 is 00002020, expected retired 28 and way 5 disabled
    ERROR [cycle 56688] retired line: set 42 way 3 was written

``make mbist-disable-unretired-bad`` shows the case failing when a stuck tag
column disables its way but no longer retires the way's lines
(``tests/cases/mbist_disable_unretired.patch``). The bench then stops on
``FMAP_LINES of set 1 is 00002000, expected retired 20 and way 5 disabled``,
where the earlier check passed with 4 retired lines.

The bad cases run on the RTL and not on a netlist. Neither ``make mbist-tck``
nor the bad cases are part of ``make test`` or ``make signoff``. You run them
by hand, and each takes about eight minutes, most of it compiling the bench.
