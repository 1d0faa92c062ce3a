# Repair after global routing

# Report the slack with global routing parasitics
estimate_parasitics -global_routing
puts "grt_repair: before repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Repair design rules and setup
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup

# Repair hold on the global routes
# The stock repair at this stage spent 83 minutes on hold on s3, with 5,000
# and more misses from the old tree. The designed tree leaves few (t1: -15.9
# ps after this hook's setup repair), so they are repaired here on routing
# parasitics, at both corners, to 5 ps of hold slack and without taking a
# path's setup slack below 5 ps (the margins are in ps).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -setup_margin 5 -hold_margin 5 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental

# Report the slack after repair
estimate_parasitics -global_routing
puts "grt_repair: after repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Rewrite the guides for the repaired nets
write_guides $::env(RESULTS_DIR)/route.guide
