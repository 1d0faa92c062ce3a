Placement after the RTL fixes
=============================

Run ``p2`` placed commit 39a022e (the strap registered, the tag write encode
in the write cycle, ``rsp_ready`` on the output register only, and the
memory BIST counting from the fault map) on the same floorplan and
settings as the first placement. Synthesis gave 67,857 cells, 7,900 fewer
than the first count at 16 spare lines, most of them the BIST's former
record. The flow ran ``make synth`` and ORFS ``place_repair_timing``; the
four modes were then timed with ``flow/check_mode.tcl`` at
``3_6_place_repair_timing`` (SS setup with 5% derates and 10% on the
typical-only SRAM views, FF hold, estimated placement parasitics, ideal
clocks).

.. image:: place_p2.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - mode
     - WNS ps
     - TNS ps
     - hold ps
   * - func
     - -2.94
     - -11.17
     - +0.25
   * - scan_capture
     - -2.94
     - -11.17
     - +0.25
   * - mbist
     - -2.94
     - -11.17
     - +0.96
   * - scan_shift
     - +632.35
     - 0
     - +0.96

The repair started from -150 ps after detailed placement (3_5). Every mode
is inside the window of 5% of the period (-47 ps). The worst path is the
read of a data macro into the channel register, through the (39,32)
decoder::

  g_slice[0].u_data_slice.g_macros.u_data_sram_1.u_macro/rd_out[2] (fakeram7_2048x39)  239.80
  ... 16 cells of the (39,32) decode and the channel select ...
  g_slice[0].u_data_slice.channel_corrected[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)         883.60
  required 880.66, slack -2.94 (VIOLATED)

The next worst are ``rsp_ready`` into the response credit counter (-2.7 ps)
and the compare slot into the data and spare staging registers (-1.2 and
-0.5 ps). The SRAM clocks are planned 30 to 40 ps early on the register tree,
which this ideal-clock run does not model, so the first path has that margin
still to come after the clock tree.

Other figures at this stage (``scripts/check_floorplan.py``, all targets
met): SLVT 4,646 cells (6.8% of the 68,130 standard cells, taps left out),
utilization 52% at floorplan and 54% placed, 12,530 scan flip-flops, pins
north 581, east 604, west 132, no signal above M7. The chains are not
stitched yet. Not run: clock tree, routing, parasitic extraction, sign-off
timing.
