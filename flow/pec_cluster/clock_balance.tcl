# Clock arrivals between the trees, set once the trees are built

set ::balance_scene slow
set ::balance_tolerance 0.06
set ::balance_buffer sg13g2_buf_4
set ::balance_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc micron {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc mean_register_arrival {clock scene} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set arrival [sink_arrival $pin $clock $scene]
        if {$arrival ne ""} { lappend values $arrival }
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc mean_pin_arrival {pins clock scene} {
    set values [lmap pin $pins { sink_arrival [get_pins $pin] $clock $scene }]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc pins_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Takes away buffers that drive nothing any more, up the tree
proc prune_branch {net} {
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads || [llength [$net getBTerms]]} return
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} return
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

# Hangs the pins from a row of new buffers, one every 600 um, fed by the latest tree buffer of CLOCK (or
# the clock port itself) whose output, with about STEP more for the new buffers and their wire, still
# reaches them by TARGET
proc hang_higher {iterms clock target step scene} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [pins_centre $iterms] x y
    set port [$block findBTerm $clock]
    set box [$port getBBox]
    set best_net [$port getNet]
    set best_name $clock
    set best_at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best_arrival 0.0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] > 8} continue
        set arrival [sink_arrival [get_pins [$inst getName]/X] $clock $scene]
        if {$arrival eq "" || $arrival + $step > $target || $arrival <= $best_arrival} continue
        set best_net $net
        set best_name [$inst getName]
        set best_at [$inst getLocation]
        set best_arrival $arrival
    }

    set db [ord::get_db]
    lassign $best_at bx by
    set count [expr {max(1, int(ceil((abs($bx - $x) + abs($by - $y)) / (600.0 * $dbu))))}]
    set old {}
    foreach iterm $iterms {
        set from [$iterm getNet]
        if {$from ne "NULL" && $from ni $old} { lappend old $from }
        $iterm disconnect
    }
    set feed $best_net
    for {set index 1} {$index <= $count} {incr index} {
        set name "clock_branch_[llength [$block getInsts]]"
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        set share [expr {($index - 0.5) / $count}]
        $buffer setLocation [expr {int($bx + $share * ($x - $bx))}] [expr {int($by + $share * ($y - $by))}]
        $buffer setPlacementStatus PLACED
        set feed $net
    }
    foreach iterm $iterms { $iterm connect $feed }
    foreach from $old { prune_branch $from }
    global_connect
    puts [format "Clock: %d pins hung through %d new buffers from %s, whose output arrives at %.3f ns" \
        [llength $iterms] $count $best_name $best_arrival]
}

# Takes a buffer out again, its loads back on its input net
proc remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Buffers in series ahead of the pins while each brings their mean arrival nearer to TARGET
proc delay_to {pins clock target scene} {
    set arrival [mean_pin_arrival $pins $clock $scene]
    set added 0
    while {$arrival < $target - $::balance_tolerance && $added < 40} {
        lassign [pins_centre [lmap pin $pins { sta::sta_to_db_pin [get_pins $pin] }]] x y
        set location [list [micron $x] [micron $y]]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::balance_buffer -load_pins [get_pins $pins] \
            -location $location -buffer_name clock_delay -net_name clock_delay_net]]
        [[$buffer findITerm X] getNet] setSigType CLOCK
        estimate_parasitics -placement
        set later [mean_pin_arrival $pins $clock $scene]
        if {$later - $target > $target - $arrival} {
            remove_buffer $buffer
            estimate_parasitics -placement
            break
        }
        set arrival $later
        incr added
    }
    puts [format "Clock: %d buffers ahead of %d pins of %s, mean arrival %.3f ns against %.3f" \
        $added [llength $pins] $clock $arrival $target]
    return $arrival
}

estimate_parasitics -placement
set register_arrival [mean_register_arrival clk $::balance_scene]

# Tiles
# The tile pins come earlier than our registers by the tile's insertion delay, so that both levels count
# their port budgets from the same mean arrival. The pins meet at the centre of the tile grid, where the
# tiles leave no room for the tree, so unless the tree already brings them together and early enough, they
# are hung from a row of new buffers and then get buffers in series up to the target.
set tile_iterms {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pec_tile"} { lappend tile_iterms [$inst findITerm clk] }
}
set tile_pins [lmap iterm $tile_iterms { format "%s/clk" [[$iterm getInst] getName] }]
set tile_target [expr {$register_arrival - [tile_insertion $::balance_scene]}]
set tile_nets [lsort -unique [lmap iterm $tile_iterms { [$iterm getNet] getName }]]
set late [expr {[mean_pin_arrival $tile_pins clk $::balance_scene] - $tile_target}]
set step 0.3
for {set attempt 0} {($late > $::balance_tolerance || [llength $tile_nets] > 1) && $attempt < 4} {incr attempt} {
    hang_higher $tile_iterms clk $tile_target $step $::balance_scene
    estimate_parasitics -placement
    set tile_nets [lsort -unique [lmap iterm $tile_iterms { [$iterm getNet] getName }]]
    set late [expr {[mean_pin_arrival $tile_pins clk $::balance_scene] - $tile_target}]
    set step [expr {$step + max($late, 0.0)}]
}
delay_to $tile_pins clk $tile_target $::balance_scene

# Configuration clock
# cfg_clk is edge-aligned with clk and timed with it, so its root is delayed as a whole, ahead of the
# tree's first buffer, until its registers arrive with clk's at both corners. The estimates are nominal at
# both corners, while sign-off extracts 12% more capacitance at slow and 12% less at fast, and that moves
# clk's wire-heavy tree much further than cfg_clk's short one. Sign-off put cfg_clk 0.10 to 0.11 ns earlier
# against clk than these estimates at the slow corner, and 0.01 to 0.02 ns later at the fast one, on the
# layout of run S6 and again with the tile of release 1.3, so the targets lie that far from clk's estimated
# means.
set config_targets [dict create \
    slow [expr {[mean_register_arrival clk slow] + 0.10}] \
    fast [expr {[mean_register_arrival clk fast] - 0.02}]]

proc config_miss {targets} {
    set squares 0.0
    dict for {scene target} $targets {
        set squares [expr {$squares + ([mean_register_arrival cfg_clk $scene] - $target) ** 2}]
    }
    expr {sqrt($squares)}
}

# Root buffers
# Buffers go in until both corners reach their targets. They are legalized at once, since a row of them
# piled on the pin spreads out and adds wire.
set config_net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
set chain {}
proc config_early {targets} {
    dict for {scene target} $targets {
        if {[mean_register_arrival cfg_clk $scene] < $target} { return 1 }
    }
    return 0
}
while {[config_early $config_targets] && [llength $chain] < 40} {
    set port [[[ord::get_db_block] findBTerm cfg_clk] getBBox]
    set location [list [micron [$port xMin]] [expr {[micron [$port yMin]] + 10.0}]]
    set buffer [insert_buffer -buffer_cell $::balance_buffer -net [get_nets [$config_net getName]] -location $location \
        -buffer_name cfg_clk_delay -net_name cfg_clk_delay_net]
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
            [$iterm getNet] setSigType CLOCK
        }
    }
    lappend chain $buffer
    detailed_placement
    estimate_parasitics -placement
}

# Root buffer sizes
# A change of size moves the two corners by different shares. A buf_16 in place of a buf_4 takes 0.01 to
# 0.02 ns off at slow but at most 0.006 ns at fast, where the load of its larger input on the buffer ahead
# costs about what it gains. Each round takes the one change that brings both corners nearest their
# targets, by the root of their summed squared misses.
set miss [config_miss $config_targets]
while {1} {
    set best {}
    foreach buffer $chain {
        set size [get_property $buffer ref_name]
        foreach other $::balance_sizes {
            if {$other eq $size} continue
            replace_cell $buffer $other
            set trial [config_miss $config_targets]
            if {$trial < $miss - 0.002} {
                set miss $trial
                set best [list $buffer $other]
            }
        }
        replace_cell $buffer $size
    }
    if {![llength $best]} break
    replace_cell {*}$best
}
detailed_placement
estimate_parasitics -placement

dict for {scene target} $config_targets {
    puts [format "Clock: cfg_clk at %s, mean arrival %.3f ns against %.3f (clk's %.3f)" $scene \
        [mean_register_arrival cfg_clk $scene] $target [mean_register_arrival clk $scene]]
}
puts "Clock: [llength $chain] buffers at the root of cfg_clk: [lmap buffer $chain { get_property $buffer ref_name }]"
