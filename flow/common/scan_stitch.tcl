# Scan chains stitched by location
# The flip-flops are cut into SCAN_CHAINS vertical strips of equal count. Each chain climbs the west half of
# its strip and comes back down the east half, so that it starts and ends by the scan pins on the south edge.

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set scan_masters [dict values $scan_twins]

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < 2 * $chains} { utl::error FLW 902 "only $count scan flip-flops for $chains chains" }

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
    if {$bterm eq "NULL"} { utl::error FLW 903 "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set start 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order [concat \
        [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
        [serpentine [lrange $strip $half end] $band 0]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }

    # The RTL ties the scan output low until the chain is stitched.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    # Its driver, and the tie cell behind a port buffer, then drive nothing and are taken out.
    set dead [expr {$tied ne "NULL" && $tied ne $previous ? [list $tied] : {}}]
    while {[llength $dead]} {
        set net [lindex $dead 0]
        set dead [lrange $dead 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads} continue
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend dead [$input getNet] }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
    lappend lengths $length
}
puts "Scan: $count flip-flops in $chains chains of [join $lengths {, }]"
