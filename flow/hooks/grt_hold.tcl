# Hold repair on the global routes

set ::hold_started [clock seconds]
proc hold_report {label} {
  puts "grt_hold: $label, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps, TNS [format %.1f [sta::total_negative_slack -min]] ps ([expr {[clock seconds] - $::hold_started}] s)"
}
hold_report "before hold repair"

# Allow the delay cells, as after the tree
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

# Hold the data inputs to their scan shift budget
# In scan shift every input counts from tck's mean arrival, and the core
# registers lie 0.7 to 0.8 ns down tck's path at SS, so the 5% derates cost
# the input capture registers more hold there than in functional mode: a
# median of 49 ps at SS and 32 ps at FF over the 337 endpoints that missed
# in shift on c3. Those constraints cannot be read in this session, since
# the constraint library keeps the input delays that have reference pins,
# so these inputs get a minimum delay of that size for this repair only. It
# adds to their hold requirement and leaves every other path as it is. The
# mesh inputs are left out: their capture paths have too little setup slack
# for the delay, and on c3's database the repair spent half an hour on them
# without gain.
set hold_inputs [get_ports -filter "direction == input" {fill_* wb_ready apb_p* tms tdi scan_in*}]
set shift_hold_extra $::env(LLC_GRT_SHIFT_HOLD)
set_min_delay $shift_hold_extra -from $hold_inputs
hold_report "with the scan shift hold on [llength $hold_inputs] inputs"

# Repair hold at both corners
# The hold margin covers part of the change from global to detailed routes:
# on c3 the worst functional hold fell by 11.5 ps from global routing to
# sign-off.
repair_timing -hold -hold_margin $::env(LLC_GRT_HOLD_MARGIN) -setup_margin $::env(LLC_GRT_SETUP_MARGIN) -verbose
hold_report "after hold repair"
unset_path_exceptions -hold -from $hold_inputs
hold_report "with the input budgets alone"
set_dont_use $::env(DONT_USE_CELLS)

# Repair the design rules again
# Setup repair clones and rebuffers past the fanout limit: c3's routed
# netlist had a setup clone on a net of 32 loads (33 against the limit).
repair_design_helper
hold_report "after design rule repair"
