# Checks after detailed routing

# Timing on extracted wires
# Hold repair before routing reads the wire estimates, which are nominal at every corner and count the nets
# into the SRAMs' data and mask pins about a tenth heavier than extraction at nominal. At the fast corner
# sign-off extracts 0.88 of nominal, so those nets come out faster and their edges sharper, which also raises
# the SRAMs' hold time: run S6 kept 0.053 ns there where repair had aimed at 0.10. Hold is therefore repaired
# again on the routed wires, extracted at each corner with the kit's spread, and the new cells are routed in
# place. A hold cell that legalizing moves away from an SRAM pin can drive a long wire too slowly, so setup
# and hold are repaired first in a round and the limits after them, and the rounds go on until the
# extracted wires meet all three.
proc read_routed_parasitics {} {
    set nominal [file join $::env(RESULTS_DIR) 5_2_route_nominal.spef]
    extract_parasitics -ext_model_file $::env(CLUSTER_EXTRACTION_RULES)
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    foreach {corner scale} $::env(CLUSTER_CAPACITANCE_SCALES) {
        set spef [file join $::env(RESULTS_DIR) 5_2_route_$corner.spef]
        set scaled $text
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} { utl::error FLW 953 "no C_UNIT line in $nominal" }

        # The layout is flat, so a slash belongs to the names.
        regsub {\*DIVIDER /} $scaled {*DIVIDER |} scaled
        set file [open $spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $spef
    }
}

# Diodes left behind
# A repair that splits a net can leave a diode, placed beside the gate that it protected, on the driver's
# side, far from every pin of its new net, where it only lengthens and loads the wire. Such a diode, more
# than CLUSTER_DIODE_REACH from every other pin of its net, is taken out inside the incremental session, so
# that the net is routed again without it. The antenna repair after the rounds adds what the new routes need.
proc remove_stranded_diodes {} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $::env(CLUSTER_DIODE_REACH)]
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] x y
        set nearest ""
        foreach box [concat [lmap iterm [$net getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : [$iterm getBBox]} }] \
                [lmap bterm [$net getBTerms] { $bterm getBBox }]] {
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne "" && $nearest > $reach} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "Diodes taken out, more than $::env(CLUSTER_DIODE_REACH) um from every pin of their nets: $removed"
}

for {set round 1} {1} {incr round} {
    read_routed_parasitics
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    puts [format "Routed timing, round %d: worst setup slack %.3f ns, hold %.3f ns, %d slew and %d capacitance violations on extracted wires" \
        $round $setup $hold $slews $loads]
    set met [expr {$setup >= $::env(CLUSTER_ROUTED_SETUP_MARGIN) - 0.005 && $hold >= $::env(CLUSTER_ROUTED_HOLD_MARGIN) - 0.005}]
    if {($met && $slews + $loads == 0) || $round > 5} break

    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(CLUSTER_ROUTED_SETUP_MARGIN) -skip_last_gasp -verbose
    repair_timing -hold -hold_margin $::env(CLUSTER_ROUTED_HOLD_MARGIN) -verbose
    repair_design
    remove_stranded_diodes
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -verbose 1
    filler_placement $::env(CLUSTER_FILL_CELLS)
    global_connect
    check_placement
}

# Antennas at the tiles' pins
# A tile pin's gate area in the abstract is small, so a Metal2 stub at the pin can still pass the limit after
# the flow's own repair, and sign-off read one such net 5% over it (210 against 200) where our check passed.
# Every net is therefore repaired again with a margin, and routed once more.
repair_antennas -ratio_margin 15
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -verbose 1

# Nets routed again
# Sign-off's routing check, which runs the router's checker over several grids of windows, can find a
# Metal5 step of 10 nm in the via patches of a net that the router's own check at the end of this stage
# passes. Each net listed in CLUSTER_REROUTE_NETS loses its wires and is routed again in an incremental
# session, which gives a route without the step. A listed net that no longer exists stops the flow, since
# the list belongs to one netlist.
set reroute {}
foreach name $::env(CLUSTER_REROUTE_NETS) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { utl::error FLW 954 "no net $name to route again (CLUSTER_REROUTE_NETS)" }
    lappend reroute $net
}
if {[llength $reroute]} {
    global_route -start_incremental
    foreach net $reroute {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -verbose 1
    puts "Routed again: [lmap net $reroute { $net getName }]"
}

# Names
# A netlist reader refuses a cell that shares its name with a net, so the flow stops here on one.
set net_names [dict create]
foreach net [[ord::get_db_block] getNets] { dict set net_names [$net getName] 1 }
set shared [lmap inst [[ord::get_db_block] getInsts] {
    expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $shared]} { utl::error FLW 952 "[llength $shared] cells share their names with nets: [lrange $shared 0 4]" }
