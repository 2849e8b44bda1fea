# Worst one-cycle hops between the southern tiles and their SRAMs or the router, on sign-off's parasitics
# Environment: LIBERTY (list), DATABASE, SDC, SPEF, REPORT. Setup at the slow corner, hold at the fast one:
# the caller passes the corner's views. Each line gives the slack, the pins at both ends and the distance
# between them, which is what the plan's hop lengths count.

source [file join [file dirname [info script]] .. common timing_session.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of a pin's instance, or of a port, in microns
proc where {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL"} {
        set box [$db_pin getBBox]
    } else {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc hop {file label side through count} {
    global dbu
    puts $file $label
    set paths [find_timing_paths -path_delay $side -through $through -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $file "  no path"
        return 0
    }
    foreach path $paths {
        set start [get_property $path startpoint]
        set stop [get_property $path endpoint]
        lassign [where $start] x1 y1
        lassign [where $stop] x2 y2
        set distance [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / $dbu}]
        puts $file [format "  %8.3f ns  %7.0f um  %s -> %s" [get_property $path slack] $distance \
            [get_full_name $start] [get_full_name $stop]]
    }
    return [llength $paths]
}

set file [open $::env(REPORT) w]
set found 0
incr found [hop $file "SW tile and its SRAMs, setup" max \
    [get_pins {u_tile_sw/imem_* u_tile_sw/dmem_* u_tile_sw/mem_hold}] 5]
incr found [hop $file "SE tile and its SRAMs, setup" max \
    [get_pins {u_tile_se/imem_* u_tile_se/dmem_* u_tile_se/mem_hold}] 3]
incr found [hop $file "SW tile and the router, setup" max [get_pins {u_tile_sw/rtr_*}] 5]
incr found [hop $file "SE tile and the router, setup" max [get_pins {u_tile_se/rtr_*}] 3]
incr found [hop $file "East-arm SRAM pins, hold" min \
    [get_pins {u_mem_sw/u_imem/u_sram/A_* u_mem_sw/u_dmem/u_sram/A_* u_mem_se/u_imem/u_sram/A_* u_mem_se/u_dmem/u_sram/A_*}] 5]
close $file
if {!$found} { puts "hop paths: no path found"; exit 1 }
