# Flip-flops whose clock comes through a clock gate: the register file's against its target, and every
# flip-flop of the level as a reported share
# Environment: NETLIST, LEFS, TOP (pec_tile by default), REGISTERS (flip-flops expected in u_regfile; the
# tile alone)

set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "pec_tile"}]
set tile [expr {$top eq "pec_tile"}]
set names {NETLIST LEFS}
if {$tile} { lappend names REGISTERS }
foreach name $names {
    if {![info exists ::env($name)]} { puts "rf_gating: FAIL, $name is not set"; exit 1 }
}
foreach file [concat $::env(NETLIST) $::env(LEFS)] {
    if {![file readable $file]} { puts "rf_gating: FAIL, cannot read $file"; exit 1 }
}
foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $top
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
set flops 0
set flops_gated 0
set level_gates {}
set by_unit {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} continue
    set source [clock_source [$clock getNet]]
    set behind [regexp {^sg13g2_s?lgcp_\d+ (.*)$} $source -> gate]
    set unit [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
    if {![string match u_* $unit] || [string first / [$inst getName]] < 0} { set unit "(top)" }
    incr flops
    dict incr by_unit "$unit total"
    if {$behind} {
        incr flops_gated
        dict incr level_gates $gate
        dict incr by_unit "$unit gated"
    }
    if {![regexp {^u_regfile\\?/} [$inst getName]]} continue
    incr registers
    if {$behind} {
        incr gated
        dict incr gates $gate
    } else {
        lappend ungated "[$inst getName] from $source"
    }
}

set failures 0
if {$tile} {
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
}

# Every clocked flip-flop of the level, spares left out
if {!$flops} { puts "gating: FAIL, no clocked flip-flop in $top"; exit 1 }
puts [format "%s flip-flops behind a clock gate: %d of %d (%.1f%%) through %d gates, reported" \
    $top $flops_gated $flops [expr {100.0 * $flops_gated / $flops}] [dict size $level_gates]]
foreach unit [lsort -unique [lmap key [dict keys $by_unit] { lindex $key 0 }]] {
    set total [dict get $by_unit "$unit total"]
    set behind [expr {[dict exists $by_unit "$unit gated"] ? [dict get $by_unit "$unit gated"] : 0}]
    puts [format "    %-14s %5d of %5d" $unit $behind $total]
}
exit [expr {$failures ? 1 : 0}]
