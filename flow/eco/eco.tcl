# Metal-only change on a routed database: the planned gates on the nearest free spares, and the touched nets
# routed again
# DATABASE, PLAN (from cone_plan.py), REACH in um, RESULTS (the variant's folder), SDC, REPORT

read_db $::env(DATABASE)
source $::env(PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(REACH)

# Layout before the change
# Every cell's master and place is kept, so that the end can show that only wiring changed.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Free spares
# A spare is free when every signal input is on a spare tie net and its output is open. A spare flip-flop's
# clock pin is on the tree from the start and does not count.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![regexp {^spare_g[0-9]+_tie(lo|hi)_[0-9]+_net$} [$net getName]]} { return 0 }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_g[0-9]+_} $name] || [regexp {_tie(lo|hi)_[0-9]+$} $name]} continue
    if {[spare_free $inst]} { lappend free $inst }
}
puts "ECO: [llength $free] free spares, reach $reach um"

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Spares for the gates
# A gate may take a spare of its own kind or one that does the same with an input doubled or tied (a21oi as
# nor2, or as nand2 with B1 low; o21ai as nand2, or as nor2 with B1 high; xor2 with B high as an inverter;
# mux2 with S low as a buffer).
# An input marked 0 stays on its group's low tie net, and one marked 1 moves to the group's high tie net. A
# substitute counts 20 um further away, so that the scarce kinds stay for the gates that need them.
set substitutes {
    sg13g2_inv_1 {
        sg13g2_inv_1 {A A}
        sg13g2_nand2_1 {A A B A}
        sg13g2_nor2_1 {A A B A}
        sg13g2_a21oi_1 {A1 A A2 A B1 A}
        sg13g2_o21ai_1 {A1 A A2 A B1 A}
        sg13g2_xor2_1 {A A B 1}
    }
    sg13g2_nand2_1 {
        sg13g2_nand2_1 {A A B B}
        sg13g2_o21ai_1 {A1 A A2 A B1 B}
        sg13g2_a21oi_1 {A1 A A2 B B1 0}
    }
    sg13g2_nor2_1 {
        sg13g2_nor2_1 {A A B B}
        sg13g2_a21oi_1 {A1 A A2 A B1 B}
        sg13g2_o21ai_1 {A1 A A2 B B1 1}
    }
    sg13g2_buf_1 {
        sg13g2_mux2_1 {A0 A A1 0 S 0}
    }
}
set penalty 20.0

# The group's high tie net, for a substitute that needs a constant 1
proc high_tie {inst} {
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    foreach net [[ord::get_db_block] getNets] {
        if {[string match "${group}_tiehi_*_net" [$net getName]] && [llength [$net getITerms]] < 9} { return $net }
    }
    return ""
}

# Spares that the plan chose itself: the flip-flops of new registers
set used {}
set touched [dict create]
foreach gate $eco_gates {
    lassign $gate index kind inputs x y chosen
    if {$chosen eq ""} continue
    set inst [$block findInst $chosen]
    if {$inst eq "NULL" || $inst ni $free || [[$inst getMaster] getName] ne $kind || $inst in $used} {
        error "ECO: $chosen is not a free spare $kind, for gate $index"
    }
    lappend used $inst
    set spare($index) $inst
    set pins($index) {}
    set spare_distance($index) 0.0
    set net [odb::dbNet_create $block "eco_$chosen"]
    set output($index) $net
    dict set touched [$net getName] 1
    puts "ECO: gate $index $kind on $chosen, chosen by the plan"
}

# Options of each other gate within the reach, cheapest first
set options [dict create]
foreach gate $eco_gates {
    lassign $gate index kind inputs x y chosen
    if {$chosen ne ""} continue
    set choices [expr {[dict exists $substitutes $kind] ? [dict get $substitutes $kind] : [list $kind {}]}]
    set found {}
    foreach inst $free {
        set master [[$inst getMaster] getName]
        if {![dict exists $choices $master]} continue
        if {"1" in [dict values [dict get $choices $master]] && [high_tie $inst] eq ""} continue
        lassign [centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance > $reach} continue
        lappend found [list [expr {$distance + ($master eq $kind ? 0.0 : $penalty)}] $distance $inst]
    }
    if {![llength $found]} {
        error [format "ECO: no free spare %s within %s um of (%.1f, %.1f), for gate %d" $kind $reach $x $y $index]
    }
    dict set options $index [lsort -real -index 0 $found]
    set choice($index) $choices
}

# Assignment
# The gate whose best spare is the nearest goes first, again and again, so that a spare goes to the gate
# beside it before one further away takes it.
while {[dict size $options]} {
    set next ""
    foreach index [dict keys $options] {
        set left {}
        foreach option [dict get $options $index] {
            if {[lindex $option 2] ni $used} { lappend left $option }
        }
        if {![llength $left]} {
            lassign [lindex $eco_gates $index] - kind - x y
            error [format "ECO: no free spare %s within %s um of (%.1f, %.1f), for gate %d" $kind $reach $x $y $index]
        }
        dict set options $index $left
        if {$next eq "" || [lindex $left 0 0] < $next_cost} {
            set next $index
            set next_cost [lindex $left 0 0]
        }
    }
    lassign [lindex [dict get $options $next] 0] - distance best
    dict unset options $next
    lappend used $best
    set spare($next) $best
    set spare_distance($next) $distance
    set pins($next) [dict get $choice($next) [[$best getMaster] getName]]
    set net [odb::dbNet_create $block "eco_[$best getName]"]
    set output($next) $net
    dict set touched [$net getName] 1
    puts [format "ECO: gate %d %s on %s, %.1f um away" $next [lindex $eco_gates $next 1] [$best getName] $distance]
}

proc reference_net {reference} {
    global output block
    lassign $reference kind name
    switch $kind {
        base { set net [$block findNet $name] }
        gate { set net $output($name) }
        default { error "ECO: constant inputs are not planned for" }
    }
    if {$net eq "NULL"} { error "ECO: no net $name in the database" }
    return $net
}

# Rewiring
# The router's incremental session is opened first, so that it sees every change below.
global_route -start_incremental

foreach gate $eco_gates {
    lassign $gate index kind inputs
    set inst $spare($index)
    $inst setDoNotTouch 0
    set pin_map [expr {[llength $pins($index)] ? $pins($index) : [concat {*}[lmap {pin reference} $inputs { list $pin $pin }]]}]
    foreach {pin from} $pin_map {
        if {$from eq "0"} continue
        set iterm [$inst findITerm $pin]
        if {$from eq "1"} {
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            dict set touched [$tie getName] 1
            $iterm disconnect
            set high [high_tie $inst]
            $high setDoNotTouch 0
            $iterm connect $high
            dict set touched [$high getName] 1
            continue
        }
        set reference [dict get $inputs $from]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        dict set touched [$tie getName] 1
        $iterm disconnect
        set net [reference_net $reference]
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output($index) }
    }
}

foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference old
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no register $name in the database" }
    set iterm [$inst findITerm $pin]
    set previous [$iterm getNet]
    if {[$previous getName] ne $old} { error "ECO: $name/$pin is on [$previous getName], not on $old" }
    dict set touched $old 1
    $iterm disconnect
    set net [reference_net $reference]
    $iterm connect $net
    dict set touched [$net getName] 1
    puts "ECO: $name/$pin from $old to [$net getName]"
}

# Routing
# Every touched net loses its wires and is routed again. The old data nets keep only the pins that they still
# reach, and the tie nets those of the spares that stayed free.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bridge_antennas -droute_end_iter 64 -verbose 1
global_connect

# Checks
# No cell may be added, removed, resized or moved, and the wiring must have no open or dead end. Sign-off's
# routing check judges the rules.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        lappend changed_cells "added $name"
    } elseif {[dict get $before $name] ne $now} {
        lappend changed_cells "changed $name"
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    lappend changed_cells "count [dict size $before] to [llength [$block getInsts]]"
}
if {[llength $changed_cells]} { error "ECO: the base layers changed: [lrange $changed_cells 0 9]" }
set faults [check_wiring]
if {$faults} { error "ECO: $faults wiring faults after routing" }

# Results
write_db $::env(RESULTS)/6_1_fill.odb
file copy -force $::env(SDC) $::env(RESULTS)/6_1_fill.sdc

set report [open $::env(REPORT) w]
puts $report "spares [llength $used]"
set largest 0.0
foreach gate $eco_gates {
    lassign $gate index kind
    puts $report [format "spare %s %s as %s %.1f um" [$spare($index) getName] [[$spare($index) getMaster] getName] \
        $kind $spare_distance($index)]
    set largest [expr {max($largest, $spare_distance($index))}]
}
puts $report [format "largest_distance_um %.1f" $largest]
puts $report "cells_added 0"
puts $report "cells_removed 0"
puts $report "nets_rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "net $name" }
puts $report "wiring_faults $faults"
close $report
