# Register-file flip-flops whose clock comes through a clock gate
# Environment: NETLIST (the tile's), LEFS, REGISTERS (flip-flops expected in u_regfile)

foreach name {NETLIST LEFS REGISTERS} {
    if {![info exists ::env($name)]} { puts "rf_gating: FAIL, $name is not set"; exit 1 }
}
foreach file [concat $::env(NETLIST) $::env(LEFS)] {
    if {![file readable $file]} { puts "rf_gating: FAIL, cannot read $file"; exit 1 }
}
foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design pec_tile
set block [ord::get_db_block]

# The cell that drives NET, seen through clock buffers and inverters
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return "nothing" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} { return "$master [$inst getName]" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "nothing" }
    }
    return "a chain of 64 buffers"
}

set registers 0
set gated 0
set gates {}
set ungated {}
foreach inst [$block getInsts] {
    if {![regexp {^u_regfile\\?/} [$inst getName]]} continue
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    incr registers
    set clock [$inst findITerm CLK]
    set source [expr {[$clock getNet] eq "NULL" ? "nothing" : [clock_source [$clock getNet]]}]
    if {[regexp {^sg13g2_s?lgcp_\d+ (.*)$} $source -> gate]} {
        incr gated
        dict incr gates $gate
    } else {
        lappend ungated "[$inst getName] from $source"
    }
}

set failures 0
set wanted $::env(REGISTERS)
set verdict [expr {$registers == $wanted ? "pass" : "FAIL"}]
if {$verdict ne "pass"} { incr failures }
puts "register-file flip-flops: $registers, expected $wanted: $verdict"
set share [expr {$registers ? 100.0 * $gated / $registers : 0.0}]
set verdict [expr {$registers && $share >= 90.0 ? "pass" : "FAIL"}]
if {$verdict ne "pass"} { incr failures }
puts [format "register-file flip-flops behind a clock gate: %d of %d (%.1f%%) through %d gates, target at least 90%%: %s" \
    $gated $registers $share [dict size $gates] $verdict]
foreach item [lrange $ungated 0 4] { puts "    ungated: $item" }
exit [expr {$failures ? 1 : 0}]
