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
# A spare is free when every signal input is on a spare tie net and its output is open.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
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
# Each gate takes the nearest free spare to the register that it feeds, of its own kind or of one that does
# the same with an input doubled (a21oi as nor2, o21ai as nand2, either as an inverter). A substitute counts
# 20 um further away, so that the scarce kinds stay for the gates that need them. A gate with no spare within
# the reach stops the change, because a spare further away would cost more wire than the patch is worth.
set substitutes {
    sg13g2_inv_1 {
        sg13g2_inv_1 {A A}
        sg13g2_nand2_1 {A A B A}
        sg13g2_nor2_1 {A A B A}
        sg13g2_a21oi_1 {A1 A A2 A B1 A}
        sg13g2_o21ai_1 {A1 A A2 A B1 A}
    }
    sg13g2_nand2_1 {
        sg13g2_nand2_1 {A A B B}
        sg13g2_o21ai_1 {A1 A A2 A B1 B}
    }
    sg13g2_nor2_1 {
        sg13g2_nor2_1 {A A B B}
        sg13g2_a21oi_1 {A1 A A2 A B1 B}
    }
}
set penalty 20.0

set used {}
set touched [dict create]
foreach gate $eco_gates {
    lassign $gate index kind inputs x y
    set choices [expr {[dict exists $substitutes $kind] ? [dict get $substitutes $kind] : [list $kind {}]}]
    set best ""
    set best_cost 0.0
    foreach inst $free {
        set master [[$inst getMaster] getName]
        if {![dict exists $choices $master] || $inst in $used} continue
        lassign [centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        set cost [expr {$distance + ($master eq $kind ? 0.0 : $penalty)}]
        if {$distance <= $reach && ($best eq "" || $cost < $best_cost)} {
            set best $inst
            set best_cost $cost
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error [format "ECO: no free spare %s within %s um of (%.1f, %.1f), for gate %d" $kind $reach $x $y $index]
    }
    lappend used $best
    set spare($index) $best
    set pins($index) [dict get $choices [[$best getMaster] getName]]
    set net [odb::dbNet_create $block "eco_[$best getName]"]
    set output($index) $net
    dict set touched [$net getName] 1
    puts [format "ECO: gate %d %s on %s, %.1f um away" $index $kind [$best getName] $best_distance]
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
        set reference [dict get $inputs $from]
        set iterm [$inst findITerm $pin]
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
# No cell may be added, removed, resized or moved, and the router must have left no violation.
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
set violations [detailed_route -check_only -verbose 0]

# Results
write_db $::env(RESULTS)/6_1_fill.odb
file copy -force $::env(SDC) $::env(RESULTS)/6_1_fill.sdc

set report [open $::env(REPORT) w]
puts $report "spares [llength $used]"
foreach gate $eco_gates {
    lassign $gate index kind
    puts $report "spare [$spare($index) getName] [[$spare($index) getMaster] getName] as $kind"
}
puts $report "cells_added 0"
puts $report "cells_removed 0"
puts $report "nets_rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "net $name" }
puts $report "router_violations $violations"
close $report
