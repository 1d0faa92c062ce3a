First placement
===============

The first placement of the full design (72,500 cells after synthesis,
13,548 scan flip-flops swapped in after floorplan, 66 clock gates from
synthesis) ran from an RTL snapshot taken at 00:18 of the first session,
through ``make place`` and then the flow's ``place_repair_timing`` stage.
The core came out 277 um square at 52.1% starting utilization and 53.9%
after placement. SLVT cells were 4.1% of the total.

.. image:: place_base.png
   :width: 400

The picture shows placement density over the macros: the data macros stand
as MY and R0 pairs along the south edge, the tag macros at the centre of the
north band and the spare macros to its east. Logic gathers in the north band
and in the channels between each pair, and the strips east and west of the
data macros hold little.

Worst path per pair of units after global placement (func, SS, from
``build/flow/reports/place_timing.txt``)::

  u_access_pipe -> g_slice          -250.3  compare_slot[57] -> g_slice[0].u_data_slice.stage_code[0][73]
  u_access_pipe -> u_spare_store    -244.5  compare_slot[57] -> u_spare_store.stage_check[4]
  bank_id -> u_tag_lookup           -244.0  bank_id[0] -> u_tag_lookup.pending_code[28]
  _126040_ -> u_tag_lookup          -198.5  _126040_/QN -> u_tag_lookup.u_tag_sram_3.u_macro/addr_in[0]
  u_tag_lookup -> u_tag_lookup      -157.1  bypass -> pending_code[59]
  u_tag_lookup -> u_replacement     -148.7  bypass -> u_replacement.tree[662]

After ``repair_timing`` (1,247 s, RSZ-0062: unable to repair all setup
violations)::

  func: worst slack max -127.28 worst slack min 1.01 tns max -256486.09
  bank_id -> u_tag_lookup           -127.3  bank_id[7] -> u_tag_lookup.pending_code[59]
  u_tag_lookup -> u_tag_lookup      -124.0  bypass -> pending_code[59]
  u_access_pipe -> g_slice           -99.9  compare_slot[57] -> g_slice[0].u_data_slice.stage_code[0][75]

Diagnosis. The misses are RTL structure, not placement: the static
``bank_id`` strap was bounded to one period and fed about 25 levels of
address compare; the tag bypass compare fans out widely and is followed by
a (32,26) encode in the same cycle; the write-data select and the SECDED
encode share one cycle with the trip into the channels; and about 25
levels of address selection stand in front of the tag macros.

Fixes that followed: ``bank_id`` is registered once in ``llc_bank``; the
tag write encode moved to the write cycle and the bypass merge to the
decode cycle; ``rsp_ready`` only enables the response output register; the
memory BIST's 1,024-bit record of counted lines was replaced by the fault
map's own bits (about 7,000 fewer cells).

Not checked in this run: clock tree, routing, the scan-shift hold (the flow
repairs with the func constraints only), and stitching of the chains.
