# Scan flip-flops in place of plain ones
# Each flip-flop takes its scan twin, whose shift enable joins scan_en; scan data is stitched after placement.

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Flip-flops left out of the chains
# SCAN_EXCLUDE names instance patterns that stay plain flip-flops, such as a register whose output drives a
# reset tree: shifting through it would pulse every reset behind it. Each pattern must match a flip-flop.
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} { set excluded $::env(SCAN_EXCLUDE) }
set kept {}
foreach pattern $excluded {
    set found 0
    foreach inst [$block getInsts] {
        if {[dict exists $scan_twins [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend kept [$inst getName]
            incr found
        }
    }
    if {!$found} { utl::error FLW 904 "SCAN_EXCLUDE pattern $pattern matches no flip-flop" }
}
if {[llength $kept]} { puts "Scan: kept out of the chains: [join $kept {, }]" }

# The twin has more pins, which swapMaster refuses, so each flip-flop is built anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set instance_name [$inst getName]
    if {$instance_name in $kept} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $instance_name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flip-flops swapped for scan flip-flops"

# Clock gates
# A gate whose test enable is not scan_en would keep its registers still during shift.
proc source_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set gates 0
foreach inst [$block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
        utl::error FLW 901 "clock gate [$inst getName] does not take scan_en as its test enable"
    }
    incr gates
}
puts "Scan: $gates clock gates take scan_en as their test enable"
