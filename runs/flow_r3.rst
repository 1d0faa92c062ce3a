Port ECO on the repaired RTL's layout, run r3
=============================================

Run ``r3`` is run ``r2``'s clone (a fresh clone of commit fefd5ab, run
record "Layout of the repaired RTL, run r2") brought to commit ac913e7, on a
copy of the results of ``r2``'s variant ``vt`` as variant ``r3``: every
stage up to the threshold voltage session is ``vt``'s, whose database was
renamed from ``5_3_fillcell.odb`` to ``5_2_eco_vt.odb``, the name that
commit ac913e7 gives it, and the files of the final stage were removed.
Commit ac913e7 adds the two port sessions of flow/eco_ports.tcl after the
threshold voltage session and moves the ``scan_en`` input buffer of commit
cac4b09 from the placement hook into them; with the hook back as it was,
the flow up to the threshold voltage session is the one that built
``vt``. ``make signoff FLOW_VARIANT=r3 FLOW_CORES=12 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`` then ran the port sessions, the final stage, the
sign-off and the own checks.

The three items that ``vt``'s sign-off failed, and their causes found on
the way (timing probes on ``vt``'s final database with sign-off's
extraction):

- ``clocks``, port_skew: the 334 late ``clk`` port registers all hang
  below the trunk buffer ``clktrunk_1_0_1`` (BUFx10), whose children's
  inputs see the edge 330.6 to 359.3 ps after it at SS, and whose
  children take another 55 to 70 ps to the leaves. Most are the write-back and fill data registers
  (``u_wb_unit.hold_beat``, 174; ``u_miss_unit.fill_beat``, 160) behind
  ICGx5 clock gates, which sit at the same depth as the leaf buffers and
  are slower than they are. In a probe, all those leaves and gates, their
  trunk buffers and ``clktrunk_1_0_1`` one flavour faster took the worst
  register from +71.4 to +42.1 ps of the mean at SS. The probe reads the
  latest rising arrival on sign-off's extraction, and put
  ``u_miss_unit.fill_beat[382]`` 5.2 ps further from the mean than sign-off's
  ``clocks`` check (71.4 against 66.2 ps).
- ``slack``, scan shift hold: the four credit counter flops
  ``u_rsp_port.credits[0..3]`` sit on a leaf below the same trunk buffer.
  Sign-off times an input port against a reference register at the mean
  arrival of the corner, and gives the port path no clock pessimism
  credit; the credit flops are clocked 35 ps before that reference at SS
  (376.1 against 411.4 ps, setup, with the early derate) and 67 ps after
  it at FF (284.0 against 216.6 ps, hold). ``rsp_ready`` into ``credits[2]`` had +26.7 ps of
  functional setup at SS and -10.9 ps of scan shift hold at FF; a delay
  cell gains about half as much hold at FF as it costs setup at SS (the
  session's HB1xp67 trials below), while moving their clock to an earlier
  leaf gained about as much hold as it cost setup.
- ``electrical``, port_buffers: ``scan_en`` met its four loads directly.

The port sessions
-----------------

The scan shift session read ``vt``'s extraction (``5_2_eco_after.spef``)
with the scan shift constraints and wrote 8 needs at 7 endpoints, every
input port path under -2 ps of hold at either corner: ``req_data[112]``
into ``u_req_port.capture_data[112]`` (-10.77 ps at SS, -10.73 ps at FF),
``rsp_ready`` into ``credits[2]`` (-17.65 ps at FF), ``credits[3]``,
``credits[0]`` and ``credits[1]``, and ``req_data[190]`` and
``req_data[173]``. Against sign-off's scan shift report of ``vt``, this
extraction reads those paths 6.8 ps lower at FF and 7.3 ps at SS, hence the
margin of -2 ps (``LLC_ECO_PORT_SHIFT_MARGIN``).

The functional session (``5_3_eco_ports_func.log``):

- ``scan_en``: ``scan_en_input_buffer`` (BUFx2) beside the port takes its
  four loads.
- Port registers: 1,987 ``clk`` port registers, mean arrival 402.5 ps at
  SS, worst +71.4 ps, 334 over the 42 ps target. 15 clock gates and 7
  leaf buffers above them went from LVT to SLVT (worst +63.4 ps), then four
  of their trunk buffers (``clktrunk_1_0_1_5``, ``_7``, ``_8``, ``_9``;
  worst +49.9 ps); ``clktrunk_1_0_1_0``, the credit counter's trunk buffer,
  was swapped back, since setup into its registers fell from 16.6 to 4.6
  ps. ``clktrunk_1_0_1`` took setup into its 1,727 registers from +7.9 to
  -0.2 ps, and ten data path cells of those paths one flavour faster won it
  back to +7.1 ps, with the worst hold at FF at 1.3 ps (1.4 before); the
  worst register then lay at +41.6 ps, mean 400.6 ps, none over 42 ps.
- Scan shift needs: HB1xp67 delay cells at ``capture_data[112]``, ``[190]``
  and ``[173]`` (the first from -10.8 to +0.3 ps by the session's reading,
  with 86.9 ps of functional setup left). Delay cells at the credit flops
  would have left -3.6 to -14.5 ps of setup, so the clock pins of
  ``credits[0]``, ``[2]`` and ``[3]`` moved together from ``clkleaf_184`` to
  ``clkleaf_186`` (worst need -2.0 ps, setup into them +8.2 ps, hold from
  them +45.2 ps, +21.3 ps from the mean), and that of ``credits[1]`` from
  ``clkleaf_179`` to ``clkleaf_206`` (-1.3 ps, +10.4 ps, +65.5 ps). The
  scan input of ``u_miss_unit.entry_id[2][0]``, the next flop of a moved
  flop's chain, took an HB1xp67 for its hold (+16.4 ps at FF).
- After the edits the session read the worst functional setup at +7.1 ps
  at SS and hold at +1.3 ps at FF.
- Five new cells and 14 edited nets; the wires of 588 nets (those and every
  net of a cell within 2 um of a new one) were removed and routed again.

Routing and the final stage
---------------------------

The detailed router took 40 minutes 50 seconds on 12 threads (peak 38.2
GB): its first pass over the die, about 19 minutes, left 1,317 violations
around the removed wires, and the next passes 118, 105, 2 and 0. The
session took 51 minutes to its database. On its own
extraction of the routed database it read the worst functional setup at
+6.5 ps at SS and hold at +1.4 ps at FF, no slew miss, and the worst port
register at +40.5 ps of the mean (400.2 ps at SS). Its lines "after
routing" for the scan shift needs add up the clock arrival changes alone,
not the delay cells' gains: they read ``credits[0..3]`` at +10.0, 0.0, +0.4
and +0.5 ps against the -2 ps margin, and the three data pins with delay
cells at their values before the cells (-10.3, -2.5 and -2.1 ps).

Sign-off
--------

The final stage took 11 minutes. ``make signoff`` then ran ``signoff run
signoff/llc_bank.toml -j 12 -D variant=r3 --out build/signoff/full
--record`` (about 62 minutes) and renewed runs/signoff.csv. Its verdict is
FAIL: 28 checks passed, ``frozen``, ``rebuilt``, ``antenna``, ``levels`` and
``record`` were not applicable, and one failed::

    clocks      35 of 38: port_skew/clk at FF in func, scan_capture and mbist: 53.5 ps (at most 46.85),
                u_miss_unit.fill_beat[382] at 280.1 ps against the mean 226.6 ps; 112 of 1,979 port registers over

At SS the same register lies 37.8 ps from the mean (407.5 against 369.6
ps) and at TT 46.56 ps (324.3 against 277.8 ps), both inside; on ``vt`` it
lay 66.2, 64.9 and 64.3 ps out at SS, TT and FF. The swaps gained 28.4 ps
at SS and 10.8 ps at FF on that register: a flavour swap gains less at FF,
where every cell is faster, while the register's distance from the mean
stays about the same at every corner (below). The session judged the port
registers at SS alone.

``slack`` passes all 90 items. The worst setup is +7.4 ps in func,
scan_capture and mbist at SS (``u_spare_store.u_spare_data_sram`` read
into ``u_spare_store.read_data[164]``), scan shift +29.6 ps; the worst hold
+1.4 ps in func, scan_capture and mbist at FF, and in scan shift +4.8 ps at
FF (``req_data[245]`` into ``u_req_port.capture_data[245]``), +9.0 ps at TT
and +16.0 ps at SS (both ``req_data[112]``). ``electrical`` passes all 37
items, ``port_buffers`` among them. ``drc`` (3 of 3), ``lvs`` (7 of 7),
``routing`` (6 of 6), ``gatesim`` (24 of 24), ``equiv`` (6 of 6),
``crossings`` (15 of 15), ``sdc`` (44 of 44), ``constrained`` (33 of 33),
``exceptions``, ``goals`` (5 of 5), ``mutants`` (2 of 2), ``faults`` (4 of
4), ``macros`` (19 of 19) and the bench checks pass. ``ir`` reads VDD 1.41%
and VSS 2.12%, ``power`` 52.4 mW in the read-hit window (estimates on the
typical-only SRAM views); ``clocks`` reads the register clock slew at 45.5
ps at TT.

runs/route_r3.png is this final database (scripts/layout_picture.tcl).

The own checks (``make own-checks``, run by ``make signoff`` after the
verdict) pass but the clock report, as on ``vt``: the floorplan check (all
targets met, placed utilization 56.0%, SLVT 5.7% of 82,784 cells, 16 chains
of 880 or 881 flops), the scan shift of the final netlist, also with every
scan flop's data input and the six moving synchronizer first stages read as
X, the four-state reset (13 control outputs known for 240 cycles), and
each failing case. The clock report fails on the SRAM clock lead (its row
in signoff/pending: data and spare macros 47.3 to 66.1 ps at SS, tag
macros -37.2 to +7.1 ps) and on the ``clk`` port registers at TT (+50.2
ps) and FF (+58.0 ps, ``u_wb_unit.hold_beat[130]``), which it reads a few
ps further out than sign-off; at SS it reads +40.5 ps. It times ``scan_en``
through its new buffer: +379.4 ps of setup to the shift gate flops at SS
and +137.8 ps of hold at the scan enable pins at FF.

What is left
------------

A timing probe on ``r3``'s final database with sign-off's extraction (one
session, both corners) traced the late branch. ``clktrunk_1_0_1``, a
BUFx10 (SLVT since the port session), drives eleven clock buffers over 187
um of M4 and M5 (32.5 fF of wire). From its input to its children's inputs
it takes 77 to 87 ps at FF and 90 to 99 ps at SS, against 40 ps at FF for
its sibling
``clktrunk_1_0_0`` (BUFx16f) over 224 um; the resistance of the two nets
is alike (4.6 and 5.1 kohm in all), so the weaker driver is the likely
difference. The fill and write-back clock gates below it then reach
their registers at up to 302.1 ps at FF (``u_miss_unit.fill_beat[382]``),
against a mean of 244.1 ps by the probe's reading.

Moving the whole branch earlier does not serve: the port session found
setup into its 1,727 registers at +7.9 ps before the last swap, so the
branch's lateness carries other paths. The registers that the miss is
about sit behind 15 clock gates (``clkgate_16_*``, ``clkgate_20_*``,
``clkgate_21_*``); a second probe read setup into those registers at
+15.1 ps at SS and hold from them at +6.6 ps at FF
(``u_scrubber.correct_beat[395]``'s scan input), with the latest of them
+40.5 ps from the mean at SS and +58.1 ps at FF by its reading. Fed from a
new BUFx16f (or BUFx24) in SLVT on ``clktrunk_1_0_1``'s input net, placed
at the gates' centroid, with parasitics estimated for the changed nets,
they moved to 91.5 ps before the mean at SS and 53.5 ps before it at FF,
with setup into them at -79.1 ps: far too early. They can move only about
10 ps at FF, so the next step is a branch of their own with a delay
between those two, the scan inputs after them given delay cells for hold,
placed and routed, and the port registers judged at SS, TT and FF. It was
not tried as a layout in this run.
