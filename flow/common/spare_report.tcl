# Spare groups of a layout: count, kinds, area against the placed cells, and the largest distance from a
# cell to its nearest group
# Run in the router's shell: DATABASE=X.odb REPORT=file [MIN_SHARE=percent] [MAX_DISTANCE=um]. The report
# fails where a section can't be filled, where the spares take less than MIN_SHARE of the cell area, or where
# a cell lies farther than MAX_DISTANCE from every group.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells, spares by group
set cell_area 0.0
set spare_area 0.0
set kinds [dict create]
set groups [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set name [$inst getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_g([0-9]+)_} $name -> group]} {
        set spare_area [expr {$spare_area + $area}]
        dict incr kinds [$master getName]
        dict lappend groups $group [list $x $y]
    } else {
        lappend cells [list $x $y]
    }
}
if {![dict size $groups]} { error "spare report: no spare cells in $::env(DATABASE)" }

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# Group centres
set centres {}
dict for {group points} $groups {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend centres [list $group [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}] [llength $points]]
}

# Largest distance from a cell to the nearest group centre
set farthest 0.0
set farthest_at {}
foreach cell $cells {
    lassign $cell x y
    set nearest 1e9
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 1], $y - [lindex $centre 2]))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_at $cell
    }
}

# Free spares: every input on a tie net and the output open
set free 0
set used {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_g[0-9]+_} $name] || [regexp {_tie(lo|hi)_[0-9]+$} $name]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^spare_g[0-9]+_tie(lo|hi)_[0-9]+_net$} [$net getName]]} { set tied 0 }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set tied 0
        }
    }
    if {$tied} { incr free } else { lappend used $name }
}

set share [expr {100.0 * $spare_area / $cell_area}]
set out [open $::env(REPORT) w]
puts $out "groups [dict size $groups]"
puts $out "cells [expr {[::tcl::mathop::+ {*}[dict values $kinds]]}] free $free used [llength $used]"
foreach kind [lsort [dict keys $kinds]] { puts $out [format "kind %-20s %3d" $kind [dict get $kinds $kind]] }
puts $out [format "area %.1f um2 of %.1f um2 of cells, %.2f%%" $spare_area $cell_area $share]
puts $out [format "utilization %.2f%% of %.1f um2 of core" [expr {100.0 * $cell_area / $core_area}] $core_area]
puts $out [format "farthest %.1f um, cell at (%.1f, %.1f)" $farthest {*}$farthest_at]
foreach centre [lsort -index 0 $centres] {
    puts $out [format "group %s at (%.1f, %.1f), %d cells" {*}$centre]
}
foreach name $used { puts $out "used $name" }
close $out

if {[info exists ::env(MIN_SHARE)] && $share < $::env(MIN_SHARE)} {
    error [format "spare report: spares take %.2f%% of the cell area, under %s%%" $share $::env(MIN_SHARE)]
}
if {[info exists ::env(MAX_DISTANCE)] && $farthest > $::env(MAX_DISTANCE)} {
    error [format "spare report: a cell lies %.1f um from the nearest group, over %s um" $farthest $::env(MAX_DISTANCE)]
}
