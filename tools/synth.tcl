# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl
# Settings come from the environment, as tools/tools.mk exports them.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# Libraries
# The slow corner's Liberty goes first, because the first library sets the units.
read_liberty [setting SLOW_LIB]
foreach lib [setting SYNTH_MACRO_LIBS none] { if {$lib ne "none"} { read_liberty $lib } }
read_lef -tech [setting TECH_LEF]
read_lef [setting SC_LEF]
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count [setting SYNTH_THREADS 4]

# Sources
# A file list names one file a line, relative to the repository or to the list itself.
set sources {}
set list_file [setting SYNTH_FILELIST]
set list [open $list_file]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {![file exists $line]} { set line [file join [file dirname $list_file] $line] }
    lappend sources $line
}
close $list

set rtl_options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS none] {
    if {$parameter ne "none"} { lappend rtl_options -parameter $parameter }
}
foreach box [setting SYNTH_BLACKBOXES none] {
    if {$box ne "none"} { lappend rtl_options -blackbox $box }
}
read_rtl {*}$rtl_options $sources
set resets [setting SYNTH_RESETS none]
if {$resets ne "none"} { set_reset_inputs $resets }

# Structure
# Module borders stay for placement queries and reports, while logic is optimised across them.
# Registers pair by name with the RTL, so that sign-off's RTL check and eqcheck can follow them.
set_keep_hierarchy -all -across -min_size 200
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]
synthesize -effort medium -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt

# Cell counts
# Logic cells are all cells but buffers and ties, as sign-off counts them against the planned size.
set counts [dict create cells 0 registers 0 clock_gates 0 combinational 0 buffers 0 ties 0]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master]} continue
    dict incr counts cells
    if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
        dict incr counts registers
    } elseif {[string match *lgcp* $master]} {
        dict incr counts clock_gates
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        dict incr counts buffers
    } elseif {[regexp {^sg13g2_tie} $master]} {
        dict incr counts ties
    } else {
        dict incr counts combinational
    }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out/counts.txt w]
dict for {key value} $counts { puts $report "$key $value" }
close $report
