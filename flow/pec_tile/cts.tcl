# Repair behind the clock tree
# The port budgets count from the registers' mean clock arrival, which exists only once the tree stands, so
# the constraints are read again before setup and hold are repaired at both corners.
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Insertion delay
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
