# Timing repair behind the clock tree
source [file join $::env(CLUSTER_FLOW) clock_report.tcl]
estimate_parasitics -placement
source [file join $::env(CLUSTER_FLOW) clock_balance.tcl]

# Port budgets count from the tree's mean arrival, so the constraints are read again once the tree stands.
# scan_en stays free in them, so that the chains get hold repair at both corners.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report [file join $::env(REPORTS_DIR) clock_tree_built.txt]

repair_timing_helper
detailed_placement
estimate_parasitics -placement
clock_report [file join $::env(REPORTS_DIR) clock_tree.txt]
report_worst_slack -max
report_worst_slack -min
