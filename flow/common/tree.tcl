# Buffer trees built level by level from the sinks up

# Pins as {name x y iterm}, in microns at the centre of each pin
proc tree_pin_items {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set items {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend items [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y $iterm]
    }
    lsort -index 0 $items
}

# Splits items into at least COUNT groups of at most CAPACITY items and SPAN microns (width plus height), by
# halving along the longer side, so that every group is compact and the groups are nearly equally full. A
# group is split for its span only while both halves keep at least LEAST items. The order depends on names
# and places only.
proc tree_groups {items capacity count span {least 1}} {
    set size [llength $items]
    if {$count <= 1} {
        if {$size <= 1 || ($size <= $capacity && ([tree_span $items] <= $span || $size < 2 * $least))} {
            return [list $items]
        }
        set count 2
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set first_count [expr {$count / 2}]
    set first_size [expr {int(round(double($size) * $first_count / $count))}]
    concat [tree_groups [lrange $sorted 0 [expr {$first_size - 1}]] $capacity $first_count $span $least] \
        [tree_groups [lrange $sorted $first_size end] $capacity [expr {$count - $first_count}] $span $least]
}

proc tree_span {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc tree_centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# One level: an inverter or buffer at the centre of each group drives the group's pins, which must all be on
# one net. Each is the smallest of CELLS (named *_STRENGTH) that drives at most EFFORT fF per unit of strength,
# the load being 3 fF a pin and 0.2 fF a micron of the group's span and of the way to its centre. Returns the
# new cells' inputs as items for the level above.
proc tree_level {items cells capacity count span effort prefix {least 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inputs {}
    set index 0
    foreach group [tree_groups $items $capacity $count $span $least] {
        if {![llength $group]} continue
        lassign [tree_centre $group] x y
        set reach 0.0
        foreach item $group {
            set reach [expr {max($reach, abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y))}]
        }
        set load [expr {3.0 * [llength $group] + 0.2 * ([tree_span $group] + $reach)}]
        set cell [lindex $cells end]
        foreach candidate $cells {
            if {$load <= $effort * [lindex [split $candidate _] end]} {
                set cell $candidate
                break
            }
        }
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { error "tree: no cell $cell" }
        set input ""
        set output ""
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { set input [$mterm getName] } else { set output [$mterm getName] }
        }

        set from [[lindex $group 0 3] getNet]
        set name "${prefix}_$index"
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        foreach item $group {
            set iterm [lindex $item 3]
            if {[$iterm getNet] ne $from} { error "tree: [lindex $item 0] is not on [$from getName]" }
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm $input] connect $from
        [$inst findITerm $output] connect $net
        $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend inputs [list "$name/$input" $x $y [$inst findITerm $input]]
        incr index
    }
    return $inputs
}

proc tree_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Buffers (and inverters, unless only BUFFERS) of a tree below a net, whatever their depth
proc tree_buffers {net {kinds {sg13g2_buf_* sg13g2_inv_*}}} {
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set kind 0
                foreach pattern $kinds { if {[string match $pattern [$master getName]]} { set kind 1 } }
                if {!$kind} continue
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return $buffers
}

# Takes every buffer and inverter out from under a net and hangs their loads on the net itself. A load
# behind an odd number of inverters would change its sense, so it stops the script.
proc tree_flatten {net} {
    set cells {}
    set loads {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry from inverted
            foreach iterm [$from getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    lappend cells $inst
                    lappend next [list [tree_output_net $inst] $inverted]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend cells $inst
                    lappend next [list [tree_output_net $inst] [expr {!$inverted}]]
                } elseif {$inverted} {
                    error "tree: [$inst getName] reads [$net getName] inverted"
                } else {
                    lappend loads $iterm
                }
            }
        }
        set nets $next
    }
    foreach iterm $loads { $iterm disconnect }
    foreach inst $cells {
        set output [tree_output_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach iterm $loads { $iterm connect $net }
    return [llength $cells]
}

# Cell levels from a net down to each sink, as {pin levels}
proc tree_depths {net {kinds {sg13g2_buf_* sg13g2_inv_* sg13g2_*lgcp*}}} {
    set depths {}
    set nets [list $net]
    set level 0
    while {[llength $nets]} {
        incr level
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set output ""
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output [$candidate getNet] }
                }
                set master [[$inst getMaster] getName]
                set kind 0
                foreach pattern $kinds { if {[string match $pattern $master]} { set kind 1 } }
                if {$kind} {
                    lappend next $output
                } else {
                    lappend depths [list "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$level - 1}]]
                }
            }
        }
        set nets $next
    }
    return $depths
}

# Mean arrival of the clock's rising edge at pins, midway between early and late, in one scene (all scenes
# if SCENE is empty). Behind an odd number of inverters the pins fall at that edge.
proc tree_arrival {pins clock scene} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set command [list report_arrival -digits 4 $pin]
        if {$scene ne ""} { lappend command -scene $scene }
        with_output_to_variable text $command
        if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]
            && ![regexp "\\($clock \\^\\) r \[-:\]+ f (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
            error "tree: no arrival of $clock at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    expr {$total / $count}
}

# Root mean square of the arrivals at pins about a target
proc tree_deviation {pins clock target scene} {
    set sum 0.0
    foreach pin $pins {
        set arrival [tree_arrival [list $pin] $clock $scene]
        set sum [expr {$sum + ($arrival - $target) ** 2}]
    }
    expr {sqrt($sum / [llength $pins])}
}

# Register clock pins below a tree cell
proc tree_sinks {inst} {
    set pins {}
    foreach entry [tree_depths [tree_output_net $inst]] { lappend pins [get_pins [lindex $entry 0]] }
    return $pins
}

# Tree cell or gate that drives a tree cell
proc tree_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} { return [$pin getInst] }
        }
    }
    error "tree: nothing drives [$inst getName]"
}

# Register clock pins below the cell that drives a tree cell, its neighbours' included
proc tree_sibling_sinks {inst} {
    tree_sinks [tree_driver $inst]
}

# Pins that a tree cell drives
proc tree_loads {inst} {
    set pins {}
    foreach iterm [[tree_output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    }
    return $pins
}

# Largest slew at the pins that a tree cell drives
proc tree_slew {inst} {
    set worst 0.0
    foreach iterm [[tree_output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Gives each cell of INSTS the size that brings the arrivals at its registers (or at the pins that PINS
# returns for it) nearest TARGET in the root mean square, from its own size in CELLS (ordered by strength)
# and the REACH sizes on either side of it. The smallest size within SPARE ns of the nearest is taken, to
# save power. A size whose edges are slower than SLEW at the pins it drives is passed over, unless no size
# is faster.
proc tree_balance {insts cells clock target scene slew {reach 1} {pins tree_sinks} {spare 0.0}} {
    foreach inst $insts {
        set measured [$pins $inst]
        set at [lsearch -exact $cells [[$inst getMaster] getName]]
        if {$at < 0} { error "tree: [$inst getName] is no [join $cells {, }]" }
        set errors {}
        set fastest ""
        set fastest_slew 0.0
        foreach cell [lrange $cells [expr {max(0, $at - $reach)}] [expr {$at + $reach}]] {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            set edge [tree_slew $inst]
            if {$fastest eq "" || $edge < $fastest_slew} {
                set fastest $cell
                set fastest_slew $edge
            }
            if {$edge > $slew} continue
            dict set errors $cell [tree_deviation $measured $clock $target $scene]
        }
        set best $fastest
        if {[dict size $errors]} {
            set nearest [tcl::mathfunc::min {*}[dict values $errors]]
            set best [lindex [dict filter $errors script {cell error} { expr {$error <= $nearest + $spare} }] 0]
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
    }
}

# A slow signal's tree below NET: leaves and branches of inverters at 75 fF per unit of drive, as many leaves
# as eight loads each need, then buffer trunks sized for speed. Returns the trunks' inputs as items.
proc tree_slow_signal {net prefix} {
    set inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
    set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set leaf_count [expr {([llength $loads] + 7) / 8}]
    set leaves [tree_level [tree_pin_items $loads] $inverters 8 $leaf_count 300 75.0 ${prefix}_leaf]
    set branches [tree_level $leaves $inverters 8 1 600 75.0 ${prefix}_branch]
    tree_level $branches $buffers 8 1 1000 12.0 ${prefix}_trunk
}

# Holds the buffers and inverters below NET and their nets against later repair, and stops unless every load
# is the same number of cells from NET. Returns that histogram.
proc tree_hold {net label} {
    set tree [tree_buffers $net]
    foreach inst $tree {
        $inst setDoNotTouch 1
        [tree_output_net $inst] setDoNotTouch 1
    }
    set histogram {}
    foreach entry [tree_depths $net {sg13g2_buf_* sg13g2_inv_*}] { dict incr histogram [lindex $entry 1] }
    puts "$label: [llength $tree] buffers and inverters, loads by cell levels: $histogram"
    if {[llength [dict keys $histogram]] != 1} { error "$label: loads at uneven levels ($histogram)" }
    return $histogram
}
