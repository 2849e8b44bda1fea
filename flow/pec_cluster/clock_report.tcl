# Clock arrival at the tree's sinks, by kind and corner

proc sink_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

# The tile's insertion delay at a corner: midway between the rising min_clock_tree_path and
# max_clock_tree_path of its model, at the smallest input slew
proc tile_insertion {scene} {
    set file [file join $::env(CLUSTER_TILE_VIEWS) pec_tile_$scene.lib]
    if {![file exists $file]} { return 0.0 }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set delays {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[0-9.\]+)"
        if {[regexp $pattern $text -> value]} {
            lappend delays $value
        }
    }
    if {[llength $delays] != 2} { return 0.0 }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# Registers, tile clock pins and SRAM clock pins, each as the midpoint of early and late arrival. The tile's
# own insertion delay is added to its pins, so that its registers compare with ours.
proc clock_report {file} {
    set out [open $file w]
    puts $out [format "%-8s %-8s %-22s %6s %8s %8s %8s" corner clock sinks count min mean max]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts $out [format "%-8s tile insertion delay %.3f ns, added to the tile pins below" $scene [tile_insertion $scene]]
    }
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach clock {clk cfg_clk} {
            set kinds {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set cell [$pin instance]
                set master [get_property $cell ref_name]
                set kind [expr {$master eq "pec_tile" ? "tile" : ([string match RM_IHPSG13_* $master] ? "sram" : "register")}]
                set arrival [sink_arrival $pin $clock $scene]
                if {$arrival eq ""} continue
                if {$kind eq "tile"} { set arrival [expr {$arrival + [tile_insertion $scene]}] }
                dict lappend kinds $kind $arrival
            }
            dict for {kind values} $kinds {
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                puts $out [format "%-8s %-8s %-22s %6d %8.3f %8.3f %8.3f" $scene $clock $kind [llength $values] \
                    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
            }
        }
    }
    close $out
}
