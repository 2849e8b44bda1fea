# Clock-network power of a routed level at the typical corner, with sign-off's own power inputs
# Environment: LEFS, DEF, LIBERTY, SPEF, PORTS_SDC, ACTIVITY, TREE (from clock_tree_report.tcl), SIGNOFF_REPORT, REPORT

foreach name {LEFS DEF LIBERTY SPEF PORTS_SDC ACTIVITY TREE SIGNOFF_REPORT REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "clock power: FAIL, $name is not set"; exit 1 }
}
foreach file [concat $::env(LEFS) $::env(DEF) $::env(LIBERTY) $::env(SPEF) $::env(PORTS_SDC) $::env(ACTIVITY) \
        $::env(TREE) $::env(SIGNOFF_REPORT)] {
    if {![file readable $file]} { puts "clock power: FAIL, cannot read $file"; exit 1 }
}
file delete -force $::env(REPORT)

# Design and parasitics
foreach lef $::env(LEFS) { read_lef $lef }
foreach liberty $::env(LIBERTY) { read_liberty $liberty }
read_def $::env(DEF)

# The extracted SPEF divides its names with '|', which the reader must be told.
set stream [open $::env(SPEF)]
while {[gets $stream line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $stream
if {![info exists divider]} { puts "clock power: FAIL, no *DIVIDER line in $::env(SPEF)"; exit 1 }
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)

# Workload activity
# The file gives transitions per second for each pin and port, with pins named inst.pin. Pins with the
# same figures are set together, which is much faster than one at a time.
namespace eval ::so {}
set stream [open $::env(ACTIVITY)]
while {[gets $stream line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $stream
if {![array exists ::so::activity]} { puts "clock power: FAIL, no activity in $::env(ACTIVITY)"; exit 1 }

set groups {}
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} {
            dict lappend groups [list $option {*}$::so::activity($name)] $object
        }
    }
}
dict for {key objects} $groups {
    lassign $key option density duty
    set_power_activity $option $objects -density [expr {$density * 1e-9}] -duty $duty
}

# Tree cells and registers
set stream [open $::env(TREE)]
gets $stream
set tree {}
while {[gets $stream line] >= 0} {
    lassign [split $line \t] kind level name
    if {$kind eq "cell"} { dict set tree $name 1 }
}
close $stream
if {![dict size $tree]} { puts "clock power: FAIL, no tree cells in $::env(TREE)"; exit 1 }

set scene [sta::cmd_scene]
proc add {sum power} { lmap a $sum b $power { expr {$a + $b} } }

set design {0 0 0 0}
set clock_cells {0 0 0 0}
set found 0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst $scene]
    set design [add $design $power]
    if {[dict exists $tree [string map {\\ {}} [get_full_name $inst]]]} {
        set clock_cells [add $clock_cells $power]
        incr found
    }
}
if {$found != [dict size $tree]} {
    puts "clock power: FAIL, $found of [dict size $tree] tree cells found in the design"
    exit 1
}

set registers [all_registers -cells]
set register_power {0 0 0 0}
foreach inst $registers { set register_power [add $register_power [sta::instance_power $inst $scene]] }

# Register power at clock toggles alone
# Every register pin but the clock pin gets a density of zero in a second pass. Its duty is kept, so the
# clock pin's power tables, which depend on the state of D, Q and the reset, keep their weights.
set quiet {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} continue
        dict lappend quiet [lindex [get_property $pin activity] 1] $pin
    }
}
dict for {duty pins} $quiet { set_power_activity -pins $pins -density 0 -duty $duty }
set register_clock {0 0 0 0}
foreach inst $registers { set register_clock [add $register_clock [sta::instance_power $inst $scene]] }

# Sign-off's figures
package require json
set stream [open $::env(SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $stream]] figures]
close $stream
foreach figure {power_mw clock_power_mw} {
    if {![dict exists $figures $figure]} { puts "clock power: FAIL, no $figure in $::env(SIGNOFF_REPORT)"; exit 1 }
}
set signoff_total [dict get $figures power_mw]

# Report, in mW
proc mw {watts} { format %.3f [expr {$watts * 1e3}] }
lassign $clock_cells cells_internal cells_switching cells_leakage cells_total
set register_clock_internal [lindex $register_clock 0]
set network [expr {$cells_total + $register_clock_internal}]
set total [lindex $design 3]
set deviation [expr {($total - $signoff_total * 1e-3) / ($signoff_total * 1e-3)}]

set file [open $::env(REPORT) w]
proc line {file title watts {note ""}} { puts $file [string trimright [format "  %-34s %7s  %s" $title [mw $watts] $note]] }
puts $file "clock-network power at the typical corner, workload activity (mW)"
puts $file ""
puts $file "network"
line $file "tree cells, internal" $cells_internal
line $file "tree cells, switching" $cells_switching
line $file "tree cells, leakage" $cells_leakage
line $file "tree cells ([dict size $tree]), total" $cells_total \
    [format "sign-off's clock group %.3f" [dict get $figures clock_power_mw]]
line $file "registers' clock pins, internal" $register_clock_internal
line $file "clock network" $network
puts $file ""
puts $file "registers ([llength $registers])"
line $file "internal, all pins" [lindex $register_power 0]
line $file "internal, clock pins alone" $register_clock_internal
line $file "internal, other pins" [expr {[lindex $register_power 0] - $register_clock_internal}]
puts $file ""
puts $file "design"
line $file "internal" [lindex $design 0]
line $file "switching" [lindex $design 1]
line $file "leakage" [lindex $design 2]
line $file "total" $total [format "sign-off's %.3f, %+.2f%%" $signoff_total [expr {100 * $deviation}]]
close $file

if {abs($deviation) > 0.01} {
    puts [format "clock power: FAIL, the design's total %s mW is %+.2f%% from sign-off's %.3f mW (at most 1%%)" \
        [mw $total] [expr {100 * $deviation}] $signoff_total]
    exit 1
}
puts "clock power: network [mw $network] mW (tree [mw $cells_total], register clock pins [mw $register_clock_internal]),\
 design [mw $total] mW against sign-off's [format %.3f $signoff_total], written to $::env(REPORT)"
