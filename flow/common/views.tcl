# Abstract views of a placed or routed block at one corner
# Each corner is written in a session of its own, because a session that holds several corners gives the
# fast view the slow corner's clock-to-output times.
read_liberty $::env(LIBERTY)
read_db $::env(DATABASE)

# Clocks and wires
# Behind a clock tree (CLOCK_TREE_BUILT) the clocks are propagated, so that the arcs carry the tree's delay,
# and a routed block (EXTRACTION_RULES) is timed on extracted wires.
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
source $::env(RC)
if {[info exists ::env(EXTRACTION_RULES)] && $::env(EXTRACTION_RULES) ne ""} {
    source [file join [file dirname [info script]] parasitics.tcl]
    read_extracted_parasitics $::env(EXTRACTION_RULES) [file rootname $::env(LIB_OUT)].spef $::env(CAPACITANCE_SCALE)
} else {
    estimate_parasitics -placement
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        puts [format "clock insertion %s %s mean %.3f ns" $name $::env(CORNER) [mean_clock_arrival $name]]
    }
}

# The timing model includes the clock's source latency, which belongs to the cluster.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name "[[ord::get_db_block] getName]_$::env(CORNER)" $::env(LIB_OUT)

# Abstract
# Every layer that the block uses is closed over the die, except the supply layer: its straps are the block's
# pins, and the cluster routes between them.
if {$::env(LEF_OUT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
    set file [open $::env(LEF_OUT)]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set obstruction 0
    set skipping 0
    foreach line $lines {
        set word [lindex $line 0]
        if {$word eq "OBS"} { set obstruction 1 }
        if {$obstruction && $word in {LAYER END}} {
            set skipping [expr {$word eq "LAYER" && [lindex $line 1] eq $::env(SUPPLY_LAYER)}]
        }
        if {$word eq "END"} { set obstruction 0 }
        if {!$skipping} { lappend kept $line }
    }
    set file [open $::env(LEF_OUT) w]
    puts -nonewline $file [join $kept "\n"]
    close $file
}
