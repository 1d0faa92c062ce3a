# Repair after global routing

# Report the slack with global routing parasitics
estimate_parasitics -global_routing
puts "grt_repair: before repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Repair design rules and setup
repair_design_helper
repair_timing_helper -setup

# Repair hold on the same parasitics, with a setup margin
# The stock repair at this stage spent 83 minutes on hold on s3, before the
# delay cells were allowed; without it, c3 reached sign-off with the input
# hold misses that the repair after the tree had left or the routes made.
source $::env(LLC_FLOW_DIR)/hooks/grt_hold.tcl
detailed_placement

# Route the whole design again
# The first global route needs three of its extra iterations to end without
# overflow (c3: 14.29% usage). The incremental route after a repair does not
# get there: on c3 it ended the stage with GRT-0116 (congestion) after 140
# new buffers, 703 resized cells and 13 clones, and on c2 after 579 hold
# buffers. A whole route takes about a minute and a quarter here.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Report the slack after repair
estimate_parasitics -global_routing
puts "grt_repair: after repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Rewrite the guides for the repaired nets
write_guides $::env(RESULTS_DIR)/route.guide
