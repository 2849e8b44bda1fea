# Spare cell groups for metal-only changes

# A group is the cells of SPARE_CELLS (master and count), a spare flip-flop in SPARE_FLOPS of the groups, and
# the tie cells that hold their inputs. Cells are named spare_gNN_KIND_I, tie cells spare_gNN_tielo_I and
# spare_gNN_tiehi_I, so that an ECO finds a group's cells by name and a free spare by its pins: every input
# on a tie net and the output open.

# Cell centres as {x y}, in microns, of the placed core cells that are not spares
# Global placement may still leave a cell over a macro, which legalization later moves far away, so such
# cells are left out.
proc spare_cell_points {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set covered 0
        foreach macro $macros {
            if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} { set covered 1 }
        }
        if {!$covered} { lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] }
    }
    return $points
}

# COUNT centres spread over POINTS in proportion to their density, by k-means from seeds taken at even steps
# along the points sorted by place, each moved at the end to its nearest point so that it lies among cells
proc spare_centres {points count} {
    if {[llength $points] < $count} { error "spares: $count groups for [llength $points] cells" }
    set sorted [lsort -real -index 0 [lsort -real -index 1 $points]]
    set step [expr {double([llength $sorted]) / $count}]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lindex $sorted [expr {int(($i + 0.5) * $step)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best [spare_nearest $centres $x $y]
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved {}
        foreach sum $sums centre $centres {
            lassign $sum sx sy n
            lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
        }
        set centres $moved
    }
    set snapped [lmap centre $centres { spare_snap $points {*}$centre }]
    lsort -real -index 0 [lsort -real -index 1 $snapped]
}

# The point of POINTS nearest X Y
proc spare_snap {points x y} {
    set best ""
    set best_distance 0.0
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# NX by NY centres, one in the middle of each cell of a grid over the box of POINTS, each moved to its nearest
# point so that it lies among cells. For a core filled evenly this bounds the distance from any cell to a
# group by half the diagonal of a grid cell.
proc spare_grid_centres {points nx ny} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {([tcl::mathfunc::max {*}$xs] - $x0) / $nx}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - $y0) / $ny}]
    set centres {}
    for {set row 0} {$row < $ny} {incr row} {
        for {set column 0} {$column < $nx} {incr column} {
            lappend centres [spare_snap $points [expr {$x0 + ($column + 0.5) * $width}] \
                [expr {$y0 + ($row + 0.5) * $height}]]
        }
    }
    return $centres
}

proc spare_nearest {centres x y} {
    set best 0
    set best_distance -1.0
    set index 0
    foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Groups that get a flip-flop: the one nearest the middle first, then each time the group farthest from those
# already chosen
proc spare_flop_groups {centres count} {
    if {$count >= [llength $centres]} {
        set all {}
        for {set i 0} {$i < [llength $centres]} {incr i} { lappend all $i }
        return $all
    }
    set xs [lmap centre $centres { lindex $centre 0 }]
    set ys [lmap centre $centres { lindex $centre 1 }]
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set chosen [list [spare_nearest $centres $middle_x $middle_y]]
    while {[llength $chosen] < $count} {
        set best ""
        set best_distance -1.0
        set index 0
        foreach centre $centres {
            if {$index ni $chosen} {
                lassign $centre x y
                set distance [expr {1e9}]
                foreach other $chosen {
                    lassign [lindex $centres $other] ox oy
                    set distance [expr {min($distance, hypot($x - $ox, $y - $oy))}]
                }
                if {$distance > $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        lappend chosen $best
    }
    lsort -integer $chosen
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    return $master
}

proc spare_place {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# One group at X Y, named spare_gINDEX_*. The flip-flop's reset pin is tied high and every other input low,
# its clock too: on the tree, the tile's eight spare clock pins and their leaves took 0.03 mW at the workload.
proc spare_group {index x y cells flop} {
    set block [ord::get_db_block]
    set prefix [format "spare_g%02d" $index]
    set low {}
    set high {}
    set members $cells
    if {$flop ne ""} { lappend members $flop 1 }
    foreach {cell count} $members {
        set master [spare_master $cell]
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master "${prefix}_[regsub {^sg13g2_} $cell {}]_$i"]
            spare_place $inst $x $y
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "RESET_B"} { lappend high $iterm } else { lappend low $iterm }
            }
            lappend ::spare_held $inst
            lappend ::spare_insts $inst
        }
    }
    foreach {pins tie output kind} [list $low $::env(SPARE_TIE_LOW) L_LO tielo $high $::env(SPARE_TIE_HIGH) L_HI tiehi] {
        set fanout $::env(SPARE_TIE_FANOUT)
        for {set i 0} {$i * $fanout < [llength $pins]} {incr i} {
            set inst [odb::dbInst_create $block [spare_master $tie] "${prefix}_${kind}_$i"]
            set net [odb::dbNet_create $block "${prefix}_${kind}_${i}_net"]
            spare_place $inst $x $y
            [$inst findITerm $output] connect $net
            foreach iterm [lrange $pins [expr {$i * $fanout}] [expr {($i + 1) * $fanout - 1}]] { $iterm connect $net }
            $net setDoNotTouch 1
            lappend ::spare_held $inst
            lappend ::spare_insts $inst
        }
    }
}

# Places REGIONS, a list of {name count points}, where count is a number of groups spread by density or
# {NX NY} for a grid, and reports each group. Flip-flops go to SPARE_FLOPS of the
# groups, spread over all of them.
proc spare_insert {regions} {
    set block [ord::get_db_block]
    set ::spare_insts {}
    set ::spare_held {}
    set centres {}
    set names {}
    set checkerboard {}
    foreach {name count points} $regions {
        if {[llength $count] == 2} {
            set found [spare_grid_centres $points {*}$count]
            for {set i 0} {$i < [llength $found]} {incr i} {
                if {([lindex $count 0] % 2 == 0 && ($i / [lindex $count 0]) % 2) ? $i % 2 : ($i + 1) % 2} {
                    lappend checkerboard [expr {[llength $centres] + $i}]
                }
            }
        } else {
            set found [spare_centres $points $count]
        }
        foreach centre $found {
            lappend centres $centre
            lappend names $name
        }
    }

    # On a grid the flip-flops take alternate squares, which a slightly different outline leaves alone
    if {[llength $checkerboard] >= $::env(SPARE_FLOPS)} {
        set flop_groups [lrange $checkerboard 0 [expr {$::env(SPARE_FLOPS) - 1}]]
    } else {
        set flop_groups [spare_flop_groups $centres $::env(SPARE_FLOPS)]
    }
    set index 0
    foreach centre $centres name $names {
        lassign $centre x y
        set flop [expr {$index in $flop_groups ? $::env(SPARE_FLOP) : ""}]
        spare_group $index $x $y $::env(SPARE_CELLS) $flop
        puts [format "Spares: group %02d in %s at (%.1f, %.1f)%s" $index $name $x $y \
            [expr {$flop ne "" ? ", with a flip-flop" : ""}]]
        incr index
    }
    foreach inst $::spare_held { $inst setDoNotTouch 1 }
    global_connect

    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst $::spare_insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    puts [format "Spares: %d groups, %d cells, %.1f um2" [llength $centres] [llength $::spare_insts] $area]
}
