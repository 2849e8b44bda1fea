# Flat timing of the cluster with its tiles, one mode and corner a session
# Environment: LEFS, LIBERTY, BLOCK_NETLIST, BLOCK_SPEF, BLOCK_INSTANCES, TOP_NETLIST, TOP_SPEF, SDC, MODE, CORNER, REPORT

foreach name {LEFS LIBERTY BLOCK_NETLIST BLOCK_SPEF BLOCK_INSTANCES TOP_NETLIST TOP_SPEF SDC MODE CORNER REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "flat timing: FAIL, $name is not set"; exit 1 }
}
set inputs [concat $::env(LEFS) $::env(LIBERTY) $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC)]
foreach file $inputs {
    if {![file readable $file]} { puts "flat timing: FAIL, cannot read $file"; exit 1 }
}
set label "$::env(MODE) $::env(CORNER)"

foreach lef $::env(LEFS) { read_lef $lef }
foreach liberty $::env(LIBERTY) { read_liberty $liberty }
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier pec_cluster

# Parasitics, each tile's under its instance
read_spef $::env(TOP_SPEF)
foreach instance $::env(BLOCK_INSTANCES) {
    read_spef -path $instance $::env(BLOCK_SPEF)
}

# Constraints as the layout has its clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set failures 0

# Annotation
# A tile whose names miss its SPEF leaves thousands of drivers bare, so more than 1% fails. A driver with no
# load has no wire to extract (the spare cells' open outputs, unread SRAM outputs and ports), so those are
# counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "flat timing $label: FAIL, no annotation report"
    exit 1
}
set bare 0
set unloaded 0
set seen 0
foreach line [split $annotation "\n"] {
    set name [lindex [string trim $line] 0]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} continue
    incr seen
    set loads 0
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} { set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] }
    if {$loads} { incr bare } else { incr unloaded }
}
if {$seen < $listed} {
    puts "flat timing $label: FAIL, $listed unannotated drivers reported and only $seen read"
    exit 1
}
puts "flat timing $label: $unloaded drivers without parasitics have no load"
set drivers 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr drivers }
    }
}
set verdict [expr {$drivers && $bare <= 0.01 * $drivers ? "pass" : "FAIL"}]
if {$verdict ne "pass"} { incr failures }
puts "flat timing $label: $bare of $drivers loaded drivers without parasitics, at most 1%: $verdict"

# Setup and hold
foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set count [sta::endpoint_violation_count $side]
    set verdict [expr {$worst >= 0.0 ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr failures }
    puts [format "flat timing %s: %s worst slack %.3f ns, total %.3f ns, %d endpoints failing: %s" \
        $label $check $worst $total $count $verdict]
}

sta::redirect_file_begin $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 3
sta::redirect_file_end
exit [expr {$failures ? 1 : 0}]
