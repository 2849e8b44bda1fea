# Scan flip-flops in place of plain ones
# Each flip-flop takes its scan twin, whose shift enable joins scan_en. The reset synchronizers stay plain and
# out of the chains, because shifting through them would pulse the domain resets.

source [file join [file dirname [file dirname [info script]]] common scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

proc excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The twin has more pins, which swapMaster refuses, so each flip-flop is built anew under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    if {[excluded $name]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flip-flops swapped for scan flip-flops, [llength $kept] kept plain: [lsort $kept]"
if {[llength $kept] != $::env(SCAN_EXCLUDED_COUNT)} {
    utl::error FLW 931 "[llength $kept] flip-flops kept out of the chains, $::env(SCAN_EXCLUDED_COUNT) expected"
}
