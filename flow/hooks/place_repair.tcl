# Placement timing repair

# Keep the resizer off scan flops, clock gates and DFFHQx4
# The detailed placement step sets no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)

# Report the slack before repair
estimate_parasitics -placement
puts "place_repair: before repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "place_repair: before repair, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Repair setup
# Clocks are still ideal here, so hold is left to the repair after the tree.
repair_timing_helper -setup

# Legalize the moved and added cells
detailed_placement
check_placement -verbose

# Report the slack after repair
estimate_parasitics -placement
puts "place_repair: after repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "place_repair: after repair, hold WNS [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 200 -format end > $::env(REPORTS_DIR)/place_repair_violators.txt
