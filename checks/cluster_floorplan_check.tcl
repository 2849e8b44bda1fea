# Cluster floorplan check: holds a placed pec_cluster database to its floorplan targets.
# Run in the router's shell: DATABASE=3_place.odb [CONFIG=flow/pec_cluster/config.mk]. Exits 1 on any miss.

set failures 0
proc check {ok item detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} { puts "FAIL database: no block in $::env(DATABASE)"; exit 1 }
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc box_text {box} { format "(%.2f %.2f) to (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

# Outline and notch
set die [$block getDieArea]
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
set side $width
check [expr {abs($width - $height) < 0.01 && [$die xMin] == 0 && [$die yMin] == 0}] outline [format "die %.2f x %.2f um" $width $height]
set notch_x [expr {0.7 * $side}]
set notch_y [expr {0.7 * $side}]
set tolerance 1.0

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box xMin]] - $notch_x) <= $tolerance && abs([um [$box yMin]] - $notch_y) <= $tolerance
        && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} { set covered 1 }
}
check $covered notch:placement [format "hard blockage over (%.2f %.2f) to the northeast corner" $notch_x $notch_y]

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {abs([um [$box xMin]] - $notch_x) <= $tolerance && abs([um [$box yMin]] - $notch_y) <= $tolerance
        && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { lappend obstructed [[$box getTechLayer] getName] }
}
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set missing [lmap layer $routing_layers { expr {$layer in $obstructed ? [continue] : $layer} }]
check [expr {![llength $missing]}] notch:routing "obstructed on [llength $obstructed] layers[expr {[llength $missing] ? ", missing $missing" : ""}]"

proc in_notch {box} {
    global notch_x notch_y
    expr {[um [$box xMax]] > $notch_x + 0.5 && [um [$box yMax]] > $notch_y + 0.5}
}
set intruders 0
foreach row [$block getRows] { if {[in_notch [$row getBBox]]} { incr intruders } }
check [expr {!$intruders}] notch:rows "$intruders rows reach into the notch"
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    if {[in_notch [$inst getBBox]]} { lappend intruders [$inst getName] }
}
check [expr {![llength $intruders]}] notch:cells "[llength $intruders] instances in the notch [lrange $intruders 0 4]"
set intruders 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] { if {[in_notch $sbox]} { incr intruders } }
    }
}
check [expr {!$intruders}] notch:grid "$intruders supply shapes in the notch"

# The one instance of MASTER whose name matches PATTERN, or an empty string
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        check 0 "find:$master" "[llength $found] instances match $pattern"
        return ""
    }
    return [lindex $found 0]
}

# Tiles
set tiles {}
foreach {position orient} {sw R0 se MY nw MX ne R180} {
    set inst [find_macro pec_tile *tile_$position]
    if {$inst eq ""} continue
    dict set tiles $position $inst
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
    check [expr {[$inst getOrient] eq $orient && $placed}] tile:$position \
        "[$inst getName] [$inst getOrient] [$inst getPlacementStatus] at [box_text [$inst getBBox]], wants $orient fixed"
}
if {[dict size $tiles] == 4} {
    foreach position {sw se nw ne} { set [string toupper $position] [[dict get $tiles $position] getBBox] }
    set channel_x [expr {[um [$SE xMin]] - [um [$SW xMax]]}]
    set channel_x2 [expr {[um [$NE xMin]] - [um [$NW xMax]]}]
    set channel_y [expr {[um [$NW yMin]] - [um [$SW yMax]]}]
    set channel_y2 [expr {[um [$NE yMin]] - [um [$SE yMax]]}]
    foreach {name value} [list "between SW and SE" $channel_x "between NW and NE" $channel_x2 \
            "between SW and NW" $channel_y "between SE and NE" $channel_y2] {
        check [expr {$value >= 0.0 && $value <= 30.0}] tile:channel [format "%.2f um %s (at most 30)" $value $name]
    }
    check [expr {[$SW xMin] == [$NW xMin] && [$SE xMin] == [$NE xMin] && [$SW yMin] == [$SE yMin] && [$NW yMin] == [$NE yMin]}] \
        tile:grid "tiles aligned in a 2x2 grid"
    check [expr {[um [$SW xMin]] <= 30.0}] tile:west [format "grid %.2f um from the west edge" [um [$SW xMin]]]
    set south_channel [um [$SW yMin]]
    check [expr {$south_channel >= 130.0 && $south_channel <= 200.0}] tile:south_channel \
        [format "south channel %.2f um (130 to 200)" $south_channel]
    set column [expr {$notch_x - [um [$NE xMax]]}]
    check [expr {$column >= 60.0}] tile:column [format "column of %.2f um between the NE tile and the notch (at least 60)" $column]
    set intruders 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box xMax]] > [um [$NE xMax]] + 0.5 && [um [$box xMin]] < $notch_x - 0.5
            && [um [$box yMax]] > $notch_y + 0.5 && [um [$box yMin]] < [um [$NE yMax]] - 0.5} { incr intruders }
    }
    check [expr {!$intruders}] tile:column_rows "$intruders rows in the column between the notch and the grid's top"
    set grid_east [um [$NE xMax]]
}

# SRAMs
# An SRAM's signal pins lie on one long edge; that edge must face the logic that uses it.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        set distances [list \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
            west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr sides $nearest
    }
    if {[dict size $sides] != 1} { return "mixed" }
    return [lindex [dict keys $sides] 0]
}

# The northern tiles' pairs stand over their tiles, pins down toward them.
foreach position {nw ne} {
    if {![dict exists $tiles $position]} continue
    set tile [[dict get $tiles $position] getBBox]
    foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
        set inst [find_macro $master *mem_${position}*]
        if {$inst eq ""} continue
        set box [$inst getBBox]
        set edge [pin_edge $inst]
        set gap [expr {[um [$box yMin]] - [um [$tile yMax]]}]
        set overlap [expr {min([$box xMax], [$tile xMax]) - max([$box xMin], [$tile xMin])}]
        set share [expr {100.0 * $overlap / ([$box xMax] - [$box xMin])}]
        check [expr {$edge eq "south" && $gap >= 0.0 && $gap <= 150.0 && $share >= 50.0}] sram:$position \
            [format "%s %s, pins %s, %.2f um from its tile, %.0f%% of its width over the tile" \
                [$inst getName] [$inst getOrient] $edge $gap $share]
    }
}

# The southern tiles' pairs stand in the east arm, below the notch and east of a corridor of at least 150 um,
# each program SRAM with its pins up facing its data SRAM with its pins down across a read channel, the SE
# pair lowest.
set pair_rows {}
foreach position {se sw} {
    set program [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist *mem_${position}*]
    set data [find_macro RM_IHPSG13_1P_256x16_c2_bm_bist *mem_${position}*]
    if {$program eq "" || $data eq "" || ![info exists grid_east]} continue
    set lower [$program getBBox]
    set upper [$data getBBox]
    set read_channel [expr {[um [$upper yMin]] - [um [$lower yMax]]}]
    set corridor [expr {min([um [$lower xMin]], [um [$upper xMin]]) - $grid_east}]
    set ok [expr {[pin_edge $program] eq "north" && [pin_edge $data] eq "south" && $read_channel >= 40.0 && $read_channel <= 60.0
        && $corridor >= 150.0 && [um [$upper yMax]] <= $notch_y - 300.0 && [$lower xMax] <= [$die xMax]}]
    check $ok sram:$position [format "%s %s pins %s and %s %s pins %s, read channel %.2f um, corridor %.2f um, top at %.2f um" \
        [$program getName] [$program getOrient] [pin_edge $program] [$data getName] [$data getOrient] [pin_edge $data] \
        $read_channel $corridor [um [$upper yMax]]]
    lappend pair_rows $position [um [$lower yMin]]
}
if {[llength $pair_rows] == 4} {
    check [expr {[lindex $pair_rows 1] < [lindex $pair_rows 3]}] sram:east_order \
        [format "SE pair from %.2f um, SW pair from %.2f um (SE nearer its tile)" [lindex $pair_rows 1] [lindex $pair_rows 3]]
}

set stream_in [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *stream_in*]
set stream_out [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *stream_out*]
if {$stream_in ne "" && $stream_out ne "" && [dict exists $tiles nw]} {
    set lower $stream_out
    set upper $stream_in
    if {[[$stream_in getBBox] yMin] < [[$stream_out getBBox] yMin]} { lassign [list $stream_in $stream_out] lower upper }
    set arm [um [[[dict get $tiles nw] getBBox] yMax]]
    foreach {inst wants} [list $lower north $upper south] {
        set box [$inst getBBox]
        set edge [pin_edge $inst]
        set western [expr {[um [$box xMin]] <= 60.0 && [um [$box yMin]] >= $arm}]
        check [expr {$edge eq $wants && $western}] sram:stream [format "%s %s, pins %s toward the feeders, at (%.2f %.2f)" \
            [$inst getName] [$inst getOrient] $edge [um [$box xMin]] [um [$box yMin]]]
    }
}

# Read registers
# Every register that takes an SRAM's read word, directly or behind one gate, stands within 30 um of its pin edge.
proc registers_behind {net levels} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {$levels > 0} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_behind [$out getNet] [expr {$levels - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set edge [pin_edge $inst]
    set box [$inst getBBox]
    set registers {}
    foreach iterm [$inst getITerms] {
        if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend registers {*}[registers_behind [$iterm getNet] 1]
        }
    }
    set registers [lsort -unique $registers]
    set far 0
    set distances {}
    foreach register $registers {
        set at [$register getBBox]
        set distance [expr {$edge eq "north" ? [um [$at yMin]] - [um [$box yMax]] : [um [$box yMin]] - [um [$at yMax]]}]
        lappend distances $distance
        if {$distance < 0.0 || $distance > 30.0} { incr far }
    }
    set range [expr {[llength $distances] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]] : "none"}]
    check [expr {[llength $registers] && !$far}] sram:read [format "%s: %d read registers, %d not within 30 um of its pins, %s um" \
        [$inst getName] [llength $registers] $far $range]
}

# Pins by side
proc pin_side {bterm} {
    global notch_x notch_y side
    set box [$bterm getBBox]
    set x1 [um [$box xMin]]; set y1 [um [$box yMin]]; set x2 [um [$box xMax]]; set y2 [um [$box yMax]]
    if {$x1 <= 0.01} { return west }
    if {$y1 <= 0.01} { return south }
    if {$x2 >= $side - 0.01} { return east }
    if {$y2 >= $side - 0.01} { return north }
    if {abs($y2 - $notch_y) <= 0.01 && $x1 >= $notch_x} { return notch }
    if {abs($x2 - $notch_x) <= 0.01 && $y1 >= $notch_y} { return notch }
    return inside
}
set wants {link_* notch s_axis_* west m_axis_* west s_axil_* south clk south cfg_clk south rst_n south cfg_rst_n south
    scan_* south}
set misses {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side_wanted ""
    foreach {pattern value} $wants { if {[string match $pattern [regsub {\[.*} $name ""]]} { set side_wanted $value; break } }
    set placed [expr {[$bterm getFirstPinPlacementStatus] ne "NONE"}]
    set side_found [expr {$placed ? [pin_side $bterm] : "unplaced"}]
    incr counted
    if {$side_wanted eq "" || $side_found ne $side_wanted} { lappend misses "$name:$side_found" }
}
check [expr {![llength $misses]}] pins:sides "[expr {$counted - [llength $misses]}] of $counted on their side [lrange $misses 0 5]"

# Layers
# TopMetal2 belongs to the chip, so no pin, wire, via or obstruction of ours may use it.
set def_file [file join [file dirname $::env(DATABASE)] cluster_floorplan_check.def]
write_def $def_file
set stream [open $def_file]
set hits 0
set rules 0
while {[gets $stream line] >= 0} {
    if {[regexp {^TRACKS } $line]} continue
    # A non-default rule names every layer of the kit and draws nothing.
    if {[regexp {^NONDEFAULTRULES } $line]} { set rules 1 }
    if {[regexp {^END NONDEFAULTRULES} $line]} { set rules 0 }
    if {$rules} continue
    if {[regexp {TopMetal2|TopVia2} $line]} { incr hits }
}
close $stream
file delete $def_file
check [expr {!$hits}] layers:TopMetal2 "$hits lines of the layout name TopMetal2 or TopVia2"

if {[info exists ::env(CONFIG)]} {
    set stream [open $::env(CONFIG)]
    set config [read $stream]
    close $stream
    regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> low
    regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> high
    set ok [expr {[info exists low] && [info exists high] && $low in {Metal1 Metal2} && $high eq "TopMetal1"}]
    check $ok layers:routing "signals from [expr {[info exists low] ? $low : "?"}] to [expr {[info exists high] ? $high : "?"}] (Metal1 to TopMetal1 at most)"
} else {
    check 0 layers:routing "no CONFIG given"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $routing_layers && [$layer getType] eq "ROUTING"} {
                check 0 layers:grid "[$net getName] has a strap on [$layer getName]"
            }
        }
    }
}

# Power grid
foreach net {VDD VSS} {
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
        }
    }
    set status [catch {check_power_grid -net $net} message]
    check [expr {!$status}] grid:$net "check_power_grid [expr {$status ? "fails: $message" : "is clean"}]"
}
check [expr {!$floating}] grid:pins "$floating supply pins on no net"

# Scan chains
# Each top chain runs from scan_in to scan_out through scan flip-flops, buffers and lockup latches. The chains
# are balanced within 10%, hold every scan flip-flop of the top once, keep the reset synchronizers out, and
# change clock only through a lockup latch.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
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
    return ""
}

# The next scan cell along a chain: a scan input or a latch behind NET, through buffers and inverter pairs
# (repair shares and splits them), with an even count of inversions
proc chain_step {net {depth 0} {inverted 0}} {
    set further {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {!$inverted && $pin eq "SCD" && [string match sg13g2_sdf* $master]} { return [list flop $inst [[$inst findITerm Q] getNet]] }
        if {!$inverted && $pin eq "D" && [string match sg13g2_dl* $master]} { return [list latch $inst [[$inst findITerm Q] getNet]] }
        if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} { lappend further [list $inst X $inverted] }
        if {$pin eq "A" && [string match sg13g2_inv_* $master]} { lappend further [list $inst Y [expr {!$inverted}]] }
    }
    if {!$inverted && [lsearch -exact [$net getBTerms] $::chain_end] >= 0} { return [list end "" $net] }
    if {$depth > 12} { return {} }
    foreach item $further {
        lassign $item inst pin parity
        set next [[$inst findITerm $pin] getNet]
        if {$next eq "NULL"} continue
        set step [chain_step $next [expr {$depth + 1}] $parity]
        if {[llength $step]} { return $step }
    }
    return {}
}

# Spare flip-flops stay out of the chains until an ECO uses them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_g* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
set lengths {}
set chained 0
for {set chain 16} {$chain <= 21} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
        check 0 scan:chain$chain "no scan_in or scan_out port, or an unconnected one"
        continue
    }
    set net [$in getNet]
    set ::chain_end $out
    set flops 0
    set latches 0
    set misses {}
    set domain ""
    set latched 0
    set ended 0
    for {set steps 0} {$steps < 5000} {incr steps} {
        if {[lsearch -exact [$net getBTerms] $out] >= 0} { set ended 1; break }
        set step [chain_step $net]
        if {![llength $step]} break
        lassign $step kind inst net
        if {$kind eq "end"} { set ended 1; break }
        if {$kind eq "flop"} {
            incr flops
            if {[string match u_rst_* [$inst getName]]} { lappend misses "synchronizer [$inst getName]" }
            set clock [clock_port [$inst findITerm CLK]]
            if {$domain ne "" && $clock ne $domain && !$latched} { lappend misses "$domain to $clock at [$inst getName] without a latch" }
            set domain $clock
            set latched 0
        } elseif {$kind eq "latch"} {
            incr latches
            set latched 1
        }
        if {$net eq "NULL"} break
    }
    if {!$ended} { lappend misses "does not reach scan_out\[$chain\]" }
    lappend lengths $flops
    incr chained $flops
    check [expr {![llength $misses]}] scan:chain$chain "$flops flip-flops, $latches lockup latches [lrange $misses 0 2]"
}
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    check [expr {($longest - $shortest) <= 0.1 * $mean}] scan:balance [format "chains of %d to %d flip-flops, mean %.1f (within 10%%)" $shortest $longest $mean]
}
check [expr {$chained == $scan_flops}] scan:coverage "$chained of $scan_flops scan flip-flops of the top on its chains, $spare_flops spares off them"

puts [expr {$failures ? "Cluster floorplan check: $failures misses" : "Cluster floorplan check: all targets met"}]
exit [expr {$failures ? 1 : 0}]
