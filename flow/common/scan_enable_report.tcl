# Scan-enable tree of a routed level in shift mode: levels, fanout, cells, the farthest pin and the model's setup
# Environment: LIBERTY (list), DATABASE, SPEF, SDC (shift mode), CORNER, SHIFT_MODEL (the level's shift-mode
# Liberty), REPORT

foreach name {LIBERTY DATABASE SPEF SDC CORNER SHIFT_MODEL REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "scan enable: FAIL, $name is not set"; exit 1 }
}
foreach file [concat $::env(LIBERTY) $::env(DATABASE) $::env(SPEF) $::env(SDC) $::env(SHIFT_MODEL)] {
    if {![file readable $file]} { puts "scan enable: FAIL, cannot read $file"; exit 1 }
}
file delete -force $::env(REPORT)

source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]

# The shift constraints hold scan_en at 1, which leaves its tree untimed. It is released here, as for the
# shift-mode model, so that the tester's edge on it has an arrival.
unset_case_analysis [get_ports scan_en]

# Tree through buffers and inverters
lassign [fanout_tree scan_en 0] cells sinks
if {![llength $sinks]} { puts "scan enable: FAIL, scan_en drives no pin"; exit 1 }

set driver_of {}
set level_of [dict create scan_en 0]
foreach cell $cells {
    lassign $cell level name driver
    dict set driver_of $name $driver
    dict set level_of $name $level
}

# Loads of each level's drivers, counted per driver
set loads {}
foreach item [concat $cells $sinks] {
    dict incr loads [lindex $item 2]
}

set table {}
foreach driver [dict keys $level_of] {
    set level [dict get $level_of $driver]
    set count [expr {[dict exists $loads $driver] ? [dict get $loads $driver] : 0}]
    dict lappend table $level $count
}
set masters_by_level {}
foreach cell $cells {
    lassign $cell level name
    dict lappend masters_by_level $level [get_property [get_cells $name] ref_name]
}
set sinks_by_level {}
foreach sink $sinks { dict incr sinks_by_level [lindex $sink 0] }

# Farthest pin, by the later of its rising and falling late arrival
set worst ""
foreach sink $sinks {
    set pin [lindex $sink 1]
    set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {$worst eq "" || $arrival > [lindex $worst 0]} { set worst [list $arrival $sink] }
}
set port [get_ports scan_en]
set port_arrival [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]
lassign $worst worst_arrival worst_sink
lassign $worst_sink worst_level worst_pin worst_driver

set chain {}
for {set name $worst_driver} {$name ne "scan_en"} {set name [dict get $driver_of $name]} {
    set chain [linsert $chain 0 [get_property [get_cells $name] ref_name]]
}

# Setup of scan_en to clk in the shift-mode model
# The table is read at a 0.1 ns slew on both pins, as the integration notes quote the models.
proc table_value {indices1 indices2 rows x y} {
    set i [expr {max(0, min([llength $indices1] - 2, [llength [lmap v $indices1 { if {$v > $x} break; set v }]] - 1))}]
    set j [expr {max(0, min([llength $indices2] - 2, [llength [lmap v $indices2 { if {$v > $y} break; set v }]] - 1))}]
    lassign [lrange $indices1 $i [expr {$i + 1}]] x0 x1
    lassign [lrange $indices2 $j [expr {$j + 1}]] y0 y1
    set u [expr {($x - $x0) / ($x1 - $x0)}]
    set v [expr {($y - $y0) / ($y1 - $y0)}]
    set row0 [lindex $rows $i]
    set row1 [lindex $rows [expr {$i + 1}]]
    expr {(1 - $u) * (1 - $v) * [lindex $row0 $j] + (1 - $u) * $v * [lindex $row0 [expr {$j + 1}]]
        + $u * (1 - $v) * [lindex $row1 $j] + $u * $v * [lindex $row1 [expr {$j + 1}]]}
}

set stream [open $::env(SHIFT_MODEL)]
set model [read $stream]
close $stream
proc group_end {text start} {
    set depth 0
    foreach match [regexp -all -indices -inline -start $start {[{}]} $text] {
        set at [lindex $match 0]
        incr depth [expr {[string index $text $at] eq "\{" ? 1 : -1}]
        if {!$depth} { return $at }
    }
    return -1
}

set setup {}
if {[regexp -indices {pin\("?scan_en"?\)\s*\{} $model pin_start]} {
    set open [lindex $pin_start 1]
    set body [string range $model $open [group_end $model $open]]
    foreach group [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
        if {![regexp {related_pin\s*:\s*"clk"} $group] || ![regexp {timing_type\s*:\s*setup_rising} $group]} continue
        foreach edge {rise fall} {
            set pattern [string map [list EDGE $edge] {EDGE_constraint\((\w+)\)\s*\{\s*values\(([^;]*)\);}]
            if {![regexp $pattern $group -> template values]} continue
            set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\)}]
            if {![regexp $pattern $model -> index1 index2]} continue
            set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row \"] , }]
            set flat [concat {*}$rows]
            dict set setup $edge [list [table_value [split $index1 ,] [split $index2 ,] $rows 0.1 0.1] \
                [tcl::mathfunc::min {*}$flat] [tcl::mathfunc::max {*}$flat]]
        }
    }
}

# Report
set file [open $::env(REPORT) w]
puts $file "scan_en tree at $::env(CORNER), shift mode: [llength $cells] cells, [llength $sinks] scan-enable pins"
puts $file ""
puts $file "levels (level 0 is the port; drivers at each level, the loads they drive, and their largest fanout)"
puts $file [format "  %5s %7s %6s %6s  %s" level drivers loads max cells]
foreach level [lsort -integer [dict keys $table]] {
    set counts [dict get $table $level]
    set kinds {}
    if {[dict exists $masters_by_level $level]} {
        foreach master [dict get $masters_by_level $level] { dict incr kinds $master }
    }
    set names [join [lmap {master count} $kinds { format "%d %s" $count $master }] {, }]
    puts $file [format "  %5d %7d %6d %6d  %s" $level [llength $counts] [tcl::mathop::+ {*}$counts] \
        [tcl::mathfunc::max {*}$counts] [expr {$level ? $names : "port"}]]
}
puts $file ""
puts $file "pins (scan-enable pins by the number of cells above them)"
foreach level [lsort -integer [dict keys $sinks_by_level]] {
    puts $file [format "  %5d %7d" $level [dict get $sinks_by_level $level]]
}
puts $file ""

write_cells $file $cells
puts $file ""

puts $file "farthest pin (late arrival, ns)"
puts $file "  [get_full_name $worst_pin], [llength $chain] cells above it"
puts $file [format "  port %.3f, pin %.3f, delay from the port %.3f" $port_arrival $worst_arrival \
    [expr {$worst_arrival - $port_arrival}]]
set runs {}
foreach master $chain {
    if {[llength $runs] && [lindex $runs end 0] eq $master} {
        lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    } else {
        lappend runs [list $master 1]
    }
}
puts $file "  path: [join [lmap run $runs { lassign $run master count; expr {$count > 1 ? "$count $master" : $master} }] {, }]"
puts $file ""

puts $file "setup of scan_en to clk in [file tail $::env(SHIFT_MODEL)] (ns, at 0.1 ns on both pins, and the table's range)"
dict for {edge values} $setup {
    lassign $values at low high
    puts $file [format "  %-4s %.3f  (%.3f to %.3f)" $edge $at $low $high]
}
close $file

# Verdict
if {[dict size $setup] != 2} {
    puts "scan enable: FAIL, no rising and falling setup of scan_en to clk in $::env(SHIFT_MODEL)"
    exit 1
}
puts [format "scan enable at %s: %d cells, farthest pin %.3f ns after the port through %d cells, model setup %.3f ns,\
 written to %s" $::env(CORNER) [llength $cells] [expr {$worst_arrival - $port_arrival}] [llength $chain] \
    [lindex [dict get $setup rise] 0] $::env(REPORT)]
