# Port budgets after the clock tree

# Read the constraints again with the tree built, so that the port delays
# count from the mean clock arrival, and repair timing against them.
set ::clock_tree_built 1
read_sdc $::env(LLC_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
