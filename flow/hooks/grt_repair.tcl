# Repair after global routing

# Report the slack with global routing parasitics
estimate_parasitics -global_routing
puts "grt_repair: before repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Repair design rules and setup
# The stock repair at this stage spent 83 minutes on hold on s3, so hold is
# left to the repair after the tree.
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental

# Report the slack after repair
estimate_parasitics -global_routing
puts "grt_repair: after repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Rewrite the guides for the repaired nets
write_guides $::env(RESULTS_DIR)/route.guide
