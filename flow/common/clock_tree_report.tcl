# Clock tree of a routed level with one clock, at one corner: levels, insertion delay, skew and cells
# Environment: LIBERTY (list), DATABASE, SPEF, SDC, CLOCK (its port), CORNER, REPORT; TREE (optional, cells
# and registers with their places, for the picture)

foreach name {LIBERTY DATABASE SPEF SDC CLOCK CORNER REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "clock tree: FAIL, $name is not set"; exit 1 }
}
foreach file [concat $::env(LIBERTY) $::env(DATABASE) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} { puts "clock tree: FAIL, cannot read $file"; exit 1 }
}
file delete -force $::env(REPORT)

source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
set clock $::env(CLOCK)
set label "$clock at $::env(CORNER)"

# Tree from the port, through buffers, inverters and clock gates
lassign [fanout_tree $clock 1] cells sinks
set registers {}
# Every register counts, clocked or not, so that one cut off from the tree shows as unreached. Spare
# flip-flops (spare_g*) have their clocks tied off until an ECO uses them, and are counted apart.
set spares 0
foreach pin [all_registers -clock_pins] {
    if {[string match spare_g* [get_full_name $pin]]} {
        incr spares
        continue
    }
    dict set registers [get_full_name $pin] 1
}
if {![dict size $registers]} { puts "clock tree $label: FAIL, no register in $::env(DATABASE)"; exit 1 }

# Levels of the registers' clock pins
# Any other sink (a clock into logic or a port) is listed by name, since the tree should have none.
set levels {}
set others {}
set reached {}
foreach sink $sinks {
    lassign $sink level pin
    set name [get_full_name $pin]
    if {[dict exists $registers $name]} {
        dict incr levels $level
        dict set reached $name $level
    } else {
        lappend others $name
    }
}
set unreached [lmap name [dict keys $registers] { if {[dict exists $reached $name]} continue; set name }]

# Arrival of the rising edge at each register clock pin, midway between early and late as sign-off's
# mean arrival counts it
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    list [expr {($early + $late) / 2}] $early $late
}

# OFFSET names registers that see the clock late by plan, as PATTERN NS; their arrivals less NS give the skew
# of the tree itself.
lassign [expr {[info exists ::env(OFFSET)] ? $::env(OFFSET) : ""}] offset_pattern offset_ns
set arrivals {}
set planned {}
set earliest ""
set latest ""
set untimed {}
foreach name [dict keys $reached] {
    set arrival [rising_arrival [get_pins $name] $clock]
    if {$arrival eq ""} { lappend untimed $name; continue }
    lassign $arrival middle early late
    lappend arrivals $middle
    lappend planned [expr {$offset_pattern ne "" && [string match $offset_pattern $name] ? $middle - $offset_ns : $middle}]
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
}

# Report
set file [open $::env(REPORT) w]
puts $file "clock tree of $label: [llength $cells] cells, [dict size $reached] of [dict size $registers] registers reached, $spares spare flip-flops off the tree"
puts $file ""
puts $file "levels (cells from the port to a register clock pin, clock gates included)"
foreach level [lsort -integer [dict keys $levels]] {
    puts $file [format "  %3d  %6d registers" $level [dict get $levels $level]]
}
set depths [dict keys $levels]
if {[llength $depths]} {
    puts $file [format "  max %d, min %d" [tcl::mathfunc::max {*}$depths] [tcl::mathfunc::min {*}$depths]]
}
puts $file ""

puts $file "insertion delay (ns, midpoint of early and late arrival at register clock pins)"
if {[llength $arrivals]} {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $file [format "  min %.3f  mean %.3f  max %.3f  skew %.3f" $low $mean $high [expr {$high - $low}]]
    puts $file [format "  earliest early arrival %.3f, latest late arrival %.3f" $earliest $latest]
    if {$offset_pattern ne ""} {
        set low [tcl::mathfunc::min {*}$planned]
        set high [tcl::mathfunc::max {*}$planned]
        puts $file [format "  skew %.3f with %s taken %.3f ns earlier, as planned" [expr {$high - $low}] $offset_pattern $offset_ns]
    }
}
puts $file ""

write_cells $file $cells
if {[llength $others]} {
    puts $file ""
    puts $file "other sinks"
    foreach name $others { puts $file "  $name" }
}
close $file

# Places for the picture: the port, every tree cell and register, each with its level and driver
if {[info exists ::env(TREE)] && $::env(TREE) ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tree [open $::env(TREE) w]
    puts $tree "kind\tlevel\tname\tx_um\ty_um\tdriver"
    set box [lindex [[$block findBTerm $clock] getBPins] 0]
    set box [lindex [$box getBoxes] 0]
    puts $tree [format "port\t0\t%s\t%.2f\t%.2f\t" $clock \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    foreach item [concat [lmap cell $cells { list cell {*}$cell }] [lmap sink $sinks { list register {*}$sink }]] {
        lassign $item kind level object driver
        set name [expr {$kind eq "cell" ? $object : [get_full_name [get_cells -of_objects $object]]}]
        set bounds [[$block findInst $name] getBBox]
        puts $tree [format "%s\t%d\t%s\t%.2f\t%.2f\t%s" $kind $level $name \
            [expr {([$bounds xMin] + [$bounds xMax]) / 2.0 / $dbu}] \
            [expr {([$bounds yMin] + [$bounds yMax]) / 2.0 / $dbu}] $driver]
    }
    close $tree
}

# Verdict
set failures 0
if {[llength $unreached]} {
    puts "clock tree $label: FAIL, [llength $unreached] registers unreached from port $clock, first [lindex $unreached 0]"
    incr failures
}
if {[llength $untimed]} {
    puts "clock tree $label: FAIL, no rising arrival at [llength $untimed] register clock pins, first [lindex $untimed 0]"
    incr failures
}
if {!$failures} {
    puts "clock tree $label: [llength $cells] cells, levels [join [lsort -integer $depths] {, }], written to $::env(REPORT)"
}
exit [expr {$failures ? 1 : 0}]
