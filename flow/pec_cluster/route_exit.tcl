# Checks after detailed routing

# Antennas at the tiles' pins
# A tile pin's gate area in the abstract is small, so a Metal2 stub at the pin can still pass the limit after
# the flow's own repair. Those nets are repaired again with a margin and routed once more.
if {[check_antennas]} {
    repair_antennas -ratio_margin 15
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -verbose 1
}

# Names
# A netlist reader refuses a cell that shares its name with a net, so the flow stops here on one.
set net_names [dict create]
foreach net [[ord::get_db_block] getNets] { dict set net_names [$net getName] 1 }
set shared [lmap inst [[ord::get_db_block] getInsts] {
    expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $shared]} { utl::error FLW 952 "[llength $shared] cells share their names with nets: [lrange $shared 0 4]" }
