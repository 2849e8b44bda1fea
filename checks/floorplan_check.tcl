# Holds the placed tile and its flow settings to the floorplan and scan targets.
# Run in OpenROAD on a placed database: DATABASE and CONFIG (the tile's config.mk) come from the environment.

source [file join [file dirname [info script]] pending.tcl]

# A miss whose key (PENDING_KEY) is listed in signoff/pending is reported as open and not counted.
set failures 0
set open 0
proc figure {name value target ok {pending_key ""}} {
    global failures open
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    set reason [expr {$pending_key eq "" ? "" : [pending_reason $pending_key]}]
    if {!$ok && $reason ne ""} {
        set verdict "OPEN (signoff/pending: $reason)"
        incr open
    } elseif {!$ok} {
        incr failures
    }
    puts [format "%-28s %-24s %-28s %s" $name $value $target $verdict]
}

# Flow settings
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} { error "floorplan_check: $name is not set in $::env(CONFIG)" }
    return [dict get $settings $name]
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Outline and utilization
# The core is a square of whole rows, so the nearest outline to any netlist lies within 52/N points of 52%,
# N being the number of rows.
set target [setting TILE_UTILIZATION]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_width / $core_height}]
figure "utilization setting" "$target%" "52%" [expr {$target == 52}]
set tolerance [expr {52.0 * $row_height / $core_height}]
figure "utilization placed" [format "%.1f%%" $utilization] [format "52%% +- %.2f" $tolerance] \
    [expr {abs($utilization - 52) <= $tolerance}] utilization
figure "core square" [format "%.2f x %.2f um" $core_width $core_height] "sides within a row" \
    [expr {abs($core_width - $core_height) <= $row_height}]

# Routing layers
set top_layer [setting MAX_ROUTING_LAYER]
figure "top routing layer" $top_layer "Metal4" [expr {$top_layer eq "Metal4"}]
set top_level [[$tech findLayer Metal4] getRoutingLevel]
set high_signals 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_signals; break }
    }
}
figure "signal nets above Metal4" $high_signals 0 [expr {$high_signals == 0}]

# Pins
# Sides are those of the unmirrored tile; clock and reset sit within 50 um of the northeast corner.
set die [$block getDieArea]
set sides {
    {clk rst_n}                                           corner
    {imem_* mem_hold dmem_* rtr_* ctl_* sts_* scan_*}     south
    {nbr_h_*}                                             east
    {nbr_v_*}                                             north
}
proc side_of {box} {
    global die
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    return inside
}
set misplaced {}
set counted 0
set supply_pins 0
set supply_off {}
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            incr supply_pins
            if {[[$box getTechLayer] getName] ne "Metal5"} { lappend supply_off $name }
        }
        continue
    }
    incr counted
    set wanted ""
    foreach {patterns side} $sides {
        foreach pattern $patterns { if {[string match $pattern $name] && $wanted eq ""} { set wanted $side } }
    }
    if {![llength $boxes]} { lappend misplaced "$name (unplaced)"; continue }
    set box [lindex $boxes 0]
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins $name }
    set side [side_of $box]
    if {$wanted eq "corner"} {
        set near [expr {[microns [expr {[$die xMax] - [$box xMax]}]] <= 50 && [microns [expr {[$die yMax] - [$box yMax]}]] <= 50}]
        if {!$near || $side ni {north east}} { lappend misplaced "$name ($side)" }
    } elseif {$side ne $wanted} {
        lappend misplaced "$name ($side, not $wanted)"
    }
}
figure "signal pins on their side" "[expr {$counted - [llength $misplaced]}] of $counted" "all" [expr {![llength $misplaced]}]
foreach item [lrange $misplaced 0 9] { puts "    misplaced: $item" }
figure "signal pins above Metal4" [llength $high_pins] 0 [expr {![llength $high_pins]}]
figure "supply pins on Metal5" "[expr {$supply_pins - [llength $supply_off]}] of $supply_pins" "all, at least 2" \
    [expr {$supply_pins >= 2 && ![llength $supply_off]}]

# Power grid layers
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL"} { dict incr grid_layers [$layer getName] }
        }
    }
}
set grid [lsort [dict keys $grid_layers]]
figure "grid layers" [join $grid ,] "Metal1,Metal4,Metal5" [expr {$grid eq {Metal1 Metal4 Metal5}}]

# Scan chains
# Each chain is followed from scan_in[i] through buffers, inverter pairs and scan flip-flops to scan_out[i].
proc repeater_inversion {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} { return 0 }
    if {[regexp {^sg13g2_inv_} $master]} { return 1 }
    return ""
}

proc loads_through_repeaters {net} {
    set loads {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port $bterm $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inversion [repeater_inversion $inst]
            if {$inversion eq ""} {
                lappend loads [list pin $iterm $inverted]
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [list [$out getNet] [expr {$inverted ^ $inversion}]]
                }
            }
        }
    }
    return $loads
}

set chains [setting SCAN_CHAINS]
figure "scan chains set" $chains 4 [expr {$chains == 4}]
# Spare flip-flops stay out of the chains until an ECO uses them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_g* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
set lengths {}
set broken {}
for {set chain 0} {$chain < 4} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next "NULL"
        foreach item [loads_through_repeaters $net] {
            lassign $item kind load inverted
            if {$inverted} continue
            if {$kind eq "port"} {
                if {[$load getName] eq "scan_out\[$chain\]"} { set ended 1 }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [[[$load getInst] findITerm Q] getNet]
                incr length
            }
        }
        if {$ended} break
        set net $next
    }
    lappend lengths $length
    if {!$ended} { lappend broken $chain }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
figure "scan chains complete" "[expr {4 - [llength $broken]}] of 4" "4 of 4" [expr {![llength $broken]}]
figure "scan chain lengths" [join $lengths ,] "within 10%" [expr {$spread <= 10.0}]
figure "scan flip-flops in chains" "[tcl::mathop::+ {*}$lengths] of $scan_flops" "all" \
    [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops && $scan_flops > 0}]

# Flip-flops outside the chains
# Only those that SCAN_EXCLUDE names may stay plain, and each of its patterns must still match one.
set excluded [expr {[dict exists $settings SCAN_EXCLUDE] ? [dict get $settings SCAN_EXCLUDE] : {}}]
set plain {}
set unlisted {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_df} [[$inst getMaster] getName]]} continue
    lappend plain [$inst getName]
    set listed 0
    foreach pattern $excluded { if {[string match $pattern [$inst getName]]} { set listed 1 } }
    if {!$listed} { lappend unlisted [$inst getName] }
}
set unmatched {}
foreach pattern $excluded {
    if {![llength [lsearch -all -glob $plain $pattern]]} { lappend unmatched $pattern }
}
figure "flip-flops kept out" [expr {[llength $plain] ? [join $plain ,] : "none"}] "SCAN_EXCLUDE: [join $excluded ,]" \
    [expr {![llength $unlisted] && ![llength $unmatched]}]

# Clock gates and scan enables
proc from_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {$inverted ? "" : [$bterm getName]}] }
        set driver "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return "" }
        set inversion [repeater_inversion [$driver getInst]]
        if {$inversion eq ""} { return "" }
        set inverted [expr {$inverted ^ $inversion}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set gates 0
set enabled 0
set flop_enables 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_g* [$inst getName]]} continue
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_sdf* $master]} {
        set ok [expr {[from_port [[$inst findITerm SCE] getNet]] eq "scan_en"}]
        if {[string match sg13g2_slgcp* $master]} { incr gates; incr enabled $ok } else { incr flop_enables $ok }
    }
}
figure "clock gates on scan_en" "$enabled of $gates" "all" [expr {$enabled == $gates && $gates > 0}]
figure "scan enables on scan_en" "$flop_enables of $scan_flops" "all" [expr {$flop_enables == $scan_flops}]
figure "spare flip-flops, off the chains" $spare_flops "any" 1

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts [expr {$open ? "floorplan check: passed, $open open (signoff/pending)" : "floorplan check: all passed"}]
