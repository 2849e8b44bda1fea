# pec_cluster, layout flow: functional constraints with scan_en free

# The flow copies this file into its results, so the functional constraints are found by the
# folder that the flow's settings name.
set constraints [expr {[info exists ::env(CLUSTER_CONSTRAINTS)] ? $::env(CLUSTER_CONSTRAINTS) : [file dirname [info script]]}]
source [file join $constraints func.sdc]

# Scan
# The layout times shift paths too, at the functional clocks, so that hold repair covers the
# chains and scan_en gets a buffer tree. Sign-off times each mode with its own constraints.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max [expr {0.5 * $period}] [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# Crossings between the clocks
# The chip divides cfg_clk from clk and brings both to our pins edge-aligned, but its two trees can
# leave skew between the pins, which comes straight off the hold slack of every path between the two
# domains. The layout pads those paths by 0.1 ns on top of the 50 ps of hold uncertainty. With the
# repair's own margin of 0.1 ns (0.115 ns on the routed wires) every crossing then keeps at least
# 0.2 ns of hold at the fast corner on the hand-off views, the floor of the hand-off's constraints check.
# The integration notes give the chip's skew budget from the measured figure.
# Sign-off times them with the pins aligned. Hold is repaired only behind the clock tree, and the
# placement is left as it was without this.
if {[info exists ::clock_tree_built]} {
    set_clock_uncertainty -hold 0.150 -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_clock_uncertainty -hold 0.150 -from [get_clocks cfg_clk] -to [get_clocks clk]
}

# Data edges
# Repair keeps every edge within a tenth of the cycle, so that no small gate is left driving a long wire,
# where the edge and its delay grow fastest with the capacitance that the estimates miss.
set_max_transition 0.75 [current_design]
