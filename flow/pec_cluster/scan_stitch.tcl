# Scan chains of the top, stitched by location after global placement

source [file join [file dirname [file dirname [info script]]] common scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_FIRST_CHAIN)
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set scan_masters [dict values $scan_twins]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    utl::error FLW 932 "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [clock_source [$inst findITerm CLK]]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < 2 * $chains} { utl::error FLW 933 "only $count scan flip-flops for $chains chains" }

# Serpentine order through a half strip, band by band, upward or downward
proc serpentine {flops band upward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer $order -index 0 $keyed]
    return [lmap item $keyed { lindex $item 2 }]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 934 "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A buffer beside a scan port, between the port's net and the chain, so that no port meets a flip-flop bare
proc port_buffer {block port from name} {
    set db [ord::get_db]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_PORT_BUFFER)] $name]
    set to [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $to
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $to
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Lockup latch between two flip-flops of different clocks
# The latch is open while the launching clock is low, so the word moves on half a cycle after the launching
# edge and the capturing flip-flop can take its clock up to half a cycle late without a hold miss.
proc lockup_latch {block from to data chain} {
    set db [ord::get_db]
    set name "scan_lockup_$chain"
    set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
    set high [odb::dbNet_create $block "${name}_reset_n"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    lassign [$from getLocation] x1 y1
    lassign [$to getLocation] x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    return [output_net $block $latch Q]
}

# Chains
# The scan flip-flops are cut into vertical strips of equal count, one chain a strip, numbered from
# SCAN_FIRST_CHAIN (the tiles' chains come first and are wired in the RTL). Within a strip the cfg_clk
# flip-flops come first and then the clk ones, each group climbing the west half of its strip and coming back
# down the east half, so a chain changes clock domain at most once. A lockup latch stands at each change.
set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report [format "%-6s %-7s %-8s %-45s %-45s %s" chain length latches first last domains]
set start 0
set lengths {}
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set order {}
    set domains {}
    foreach domain $::env(SCAN_DOMAIN_ORDER) {
        set group [lsearch -all -inline -exact -index 3 $strip $domain]
        if {![llength $group]} continue
        lappend domains "$domain:[llength $group]"
        set group [lsort -integer -index 1 $group]
        set half [expr {[llength $group] / 2}]
        lappend order {*}[serpentine [lrange $group 0 [expr {$half - 1}]] $band 1]
        lappend order {*}[serpentine [lrange $group $half end] $band 0]
    }
    if {[llength $order] != $length} { utl::error FLW 935 "chain $chain: a flip-flop on a clock outside SCAN_DOMAIN_ORDER" }

    set number [expr {$first_chain + $chain}]
    set previous [port_net $block "scan_in\[$number\]"]
    set previous [port_buffer $block [$block findBTerm "scan_in\[$number\]"] $previous "scan_in_buffer_$number"]
    set last ""
    set chain_latches 0
    foreach flop $order {
        lassign $flop inst x y domain
        if {$last ne "" && [lindex $last 3] ne $domain} {
            set previous [lockup_latch $block [lindex $last 0] $inst $previous $number]
            incr chain_latches
        }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst Q]
        set last $flop
    }
    incr latches $chain_latches

    # The RTL ties the scan output low until the chain is stitched.
    set out [$block findBTerm "scan_out\[$number\]"]
    set previous [port_buffer $block $out $previous "scan_out_buffer_$number"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL" && $tied ne $previous && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {!$loads} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    lappend lengths $length
    puts $report [format "%-6d %-7d %-8d %-45s %-45s %s" $number $length $chain_latches \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName] [join $domains " "]]
}
close $report
global_connect
puts "Scan: $count flip-flops in chains $first_chain to [expr {$first_chain + $chains - 1}] of [join $lengths {, }],\
    $latches lockup latches"
