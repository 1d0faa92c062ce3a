Test note
=========

``llc_bank`` is tested in production by 16 full-scan chains and by the
memory BIST of its 14 SRAM macros. The pins and registers named here are
defined in the LLC bank interface. The tables that name a run are generated
from that run's final netlist, its own clock report and its sign-off, which
is the run whose views you receive.

Scan chains
-----------

Every flop of the bank is a mux-D scan flop on one of 16 chains, from
``scan_in[i]`` to ``scan_out[i]``. The flops left off the chains are those
with an asynchronous reset: the reset and handshake synchronizers, the TAP
and the two clock controllers. The chains are ordered by placement and
balanced to within 2% of each other. Each scan flop (SDFHx1) has an
inverting output, so a chain of N flops inverts its data N times. The lockup
latches do not invert.

A lockup latch (DLLx1, transparent while its clock is low) joins every chain
segment that changes clock domain. It is clocked from the clock net of the
flop before it, and holds that flop's previous bit through the high half of
``tck``, so the next flop, on another clock tree, still samples that bit
when its clock arrives late.

.. include:: run_figures.rst
   :start-after: .. begin chains
   :end-before: .. end chains

The lengths in the table are measured by the scan shift simulation on the
final netlist (``make scan-shift``, which ``make signoff`` runs). It shifts a
marker through every chain to measure its length, then sends a 256-bit
random pattern down each chain and compares it at every ``scan_out``, and it
requires the chains to hold every scan flop of the netlist. The floorplan
and scan check on the final database (``scripts/check_floorplan.py``) holds
the same chains to the 2% spread and requires a lockup latch at every change
of clock domain.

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
   after you raised it. Each controller registers ``scan_en`` on ``tck``,
   closes its shift gate, waits until the ``tck`` side has seen it closed,
   waits four cycles of its own clock and then gives exactly two pulses. The
   clock then stops until ``scan_en`` rises again.
5. Hold ``scan_en`` low for at least 12 ``tck`` cycles (240 ns), which
   covers the slower ``pclk`` domain, then raise it and shift the result out
   while the next pattern goes in.

The reset synchronizers are bypassed while ``test_mode`` is high, so
``rst_n`` and ``presetn`` act at a capture pulse like any other input. While
``rst_n`` is low it also holds the readies and valids of the ``clk`` ports
low, with no pulse.

``scan_en`` is timed in scan shift against ``tck`` at the test pins' 9 ns,
through its own input buffer, to the shift gate flops of the clock
controllers and to the scan enable pins of the flops and clock gates.

.. include:: run_figures.rst
   :start-after: .. begin shift-enable
   :end-before: .. end shift-enable

The pulse count is checked in two places.

.. list-table::
   :header-rows: 1

   * - test
     - netlist
     - result
   * - capture clock controller test (``tests/scan_clock/run.sh``), 400
       capture windows of random shift length and idle time at each clock
       rate
     - RTL of the controller with the kit's cell models
     - exactly two capture pulses in every window at the core and the APB
       rate, the first at most 76.7 ns (core) and 163.1 ns (APB) after
       ``scan_en`` fell, ``SCAN_CLOCK_CTRL PASS``. Sign-off ``faults`` shows
       the test failing on a controller that gives three pulses.
   * - bench run ``test=resets``, which counts the captures that a reset's
       release takes against the core and APB edges it takes in functional
       mode
     - final netlist, in sign-off ``gatesim`` (three random starts and all
       ones)
     - the ``final/test=resets`` row of the gate simulation table under
       Memory BIST

What a shift does not use
-------------------------

Two kinds of pin take data during a shift that the chains never see, and
the scan shift constraints do not check their hold
(``flow/sdc/llc_bank_shift.tcl``, both kinds; setup stays timed):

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
scan input read as X (``make scan-shift-unknown-si-bad``). ``make signoff``
runs all four on the final netlist. Both checks run with the functional
inputs held and one random pattern. They show that the chains read neither
kind of pin in that run, and are not a proof for every input and state.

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

The specification allows 25,000 core cycles from the start to done
(``MBIST_STATUS[31:16]``). A start on an idle core is derived in the
specification (BIST run time) as 22,534 cycles. In the bench's run
``test=mbist`` the BIST also waits for a miss in flight whose fill takes 600
cycles, so its count holds that wait. The table gives the bench's count and
the gate simulations of the final netlist.

.. include:: run_figures.rst
   :start-after: .. begin bist
   :end-before: .. end bist

``make mbist-tck`` runs the bench's ``test=mbist`` on the RTL with a probe
that counts ``tck`` edges from the edge that leaves Update-DR to the edge at
which the TAP's done synchronizer rises. A Capture-DR of ``MBIST_STATUS`` on
any later edge reads done. The probe reads names inside the RTL, so it runs
on the RTL only.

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
   * - ``u_data_sram_2`` row 0x155, bit 9 stuck at 1
     - one failing bit, counted, set 21 way 2 kept
   * - ``u_data_sram_5`` row 0x2A7, bit 3 stuck at 0 and bit 30 stuck at 1
     - two bits over the r1 and r0 reads, set 42 way 3 retired
   * - ``u_data_sram_6`` column 17 stuck at 0
     - 2,048 single-bit words, no line retired, count saturates at 127
   * - ``u_tag_sram_1`` row 33, bit 40 stuck at 1
     - set 33 way 3 retired
   * - ``u_tag_sram_2`` column 39 stuck at 0
     - way 5 disabled, and its 128 lines retired
   * - ``u_spare_data_sram`` row 9, bit 100 stuck at 1
     - spare entry 4 bad
   * - ``u_spare_check_sram`` rows 22 and 40, bit 5 stuck at 0
     - entry 11 bad, entry 20 ignored (at or above ``SPARE_LINES``, 16)

The bench requires the registers to read back as follows, and compares the
whole line map of every set.

.. list-table::
   :header-rows: 1

   * - register
     - value
     - meaning
   * - ``MBIST_STATUS``
     - 0x0005 in bits 15:0
     - done and fail, with the core cycle count in bits 31:16
   * - ``MBIST_FAULTS``
     - 0xFE110082
     - 130 lines retired, ways disabled 0x20, 2 spare entries bad, 127
       single-bit words
   * - ``FMAP_LINES``, every set
     - disabled ways 0x20, retired way 5, and way 3 in sets 33 and 42
     - tag-loss flag clear
   * - ``FMAP_SPARE``
     - 0x00000810
     - entries 4 and 11

The case passes on the final netlist when the ``final/test=mbist`` row of
the table under Run time passes.

``make mbist-retire-cut-bad`` shows that the case fails when the BIST stops
retiring lines from failing data words (``tests/cases/mbist_retire_cut.patch``
on a copy of the RTL). The bench then ends with ``BENCH FAIL``, reporting the
line map of set 42 (``00002020``, expected retired 28 and way 5 disabled)
and a write to the retired line, set 42 way 3. ``make
mbist-disable-unretired-bad`` shows the case failing when a stuck tag column
disables its way but no longer retires the way's lines
(``tests/cases/mbist_disable_unretired.patch``). The bench then stops on the
first set whose ``FMAP_LINES`` does not hold way 5 among its retired lines.

The bad cases run on the RTL and not on a netlist. Neither ``make mbist-tck``
nor the bad cases are part of ``make test`` or ``make signoff``. You run them
by hand, and each takes about eight minutes, most of it compiling the bench.
