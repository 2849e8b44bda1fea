# Cells and sinks of a buffered tree, walked level by level from a port

# Returns {cells sinks}. Each cell is {level instance driver} and each sink {level pin driver}, where a
# sink's level is the number of tree cells above it and the driver is the tree cell or port that drives it.
# Clock gates are passed only when through_gates is set.
proc fanout_tree {port through_gates} {
    set cells {}
    set sinks {}
    set kinds {}
    set front [list $port [get_nets -of_objects [get_ports $port]]]
    set level 1
    while {[llength $front]} {
        set next {}
        foreach {driver net} $front {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set inst [get_cells -of_objects $pin]
                set master [get_property $inst ref_name]
                if {![dict exists $kinds $master]} {
                    set cell [get_lib_cells */$master]
                    set passes [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                        || ($through_gates && [get_property $cell is_clock_gate])}]
                    dict set kinds $master $passes
                }
                if {![dict get $kinds $master]} {
                    lappend sinks [list [expr {$level - 1}] $pin $driver]
                    continue
                }
                set name [get_full_name $inst]
                lappend cells [list $level $name $driver]
                foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                    set load [get_nets -quiet -of_objects $output]
                    if {[llength $load]} { lappend next $name $load }
                }
            }
        }
        set front $next
        incr level
    }
    list $cells $sinks
}

# The section "cells" of a report: the tree's cells by master
proc write_cells {file cells} {
    puts $file "cells"
    set masters {}
    foreach cell $cells { dict incr masters [get_property [get_cells [lindex $cell 1]] ref_name] }
    foreach master [lsort [dict keys $masters]] {
        puts $file [format "  %-20s %5d" $master [dict get $masters $master]]
    }
    puts $file [format "  %-20s %5d" total [llength $cells]]
}
