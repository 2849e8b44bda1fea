# Tile clock tree, built from its plan ahead of the tree step, which keeps it
source [file join [file dirname [info script]] .. common tree.tcl]

set block [ord::get_db_block]

# Cells and their load by level
# Every level is sized for about the same load per unit of drive.
set inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set effort 20.0

set clock_net [[$block findBTerm clk] getNet]

# Sinks
# The fetch predecode registers take the word from the imem_rdata port through the predecoder and the queue's
# multiplexer, the longest port path of the tile, while their outputs have over a nanosecond to spare. They
# get their own leaves, behind a second delay buffer, and see the clock 0.12 ns after the other registers,
# within the port check's 2% of the period. The port budgets count from a reference register whose late
# arrival stood 0.06 ns above the mean at slow in release 1.4 and up to 0.13 ns with release 1.5's gates, so
# the offset grew from 0.08 ns.
set predecode_skew 0.12
set gates {}
set leaf_gates {}
set registers {}
set predecode {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && [string match *leaf_gate* [$inst getName]]} {
        lappend leaf_gates $iterm
    } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend gates $iterm
    } elseif {[string match u_fetch/queue_pre* [$inst getName]]} {
        lappend predecode $iterm
    } else {
        lappend registers $iterm
    }
}
if {![llength $gates] || ![llength $registers]} { error "clock tree: no clock gates or no free registers on clk" }

# Gated registers
# A register-file register's sixteen bits lie along the register file's bit columns, some 300 um apart, and
# the other gates' registers sit together in their unit. Each clock gate is moved to the centre of its bits
# and drives a single inverter beside it, so that the weak gate sees a small load. That inverter drives one
# leaf for every eight registers, and at least two.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach gate [lsort -command {apply {{a b} { string compare [[$a getInst] getName] [[$b getInst] getName] }}} $gates] {
    set loads {}
    foreach iterm [[[[$gate getInst] findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set items [tree_pin_items $loads]
    lassign [tree_centre $items] x y
    [$gate getInst] setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    set leaf_count [expr {max(2, ([llength $items] + 7) / 8)}]
    set halves [tree_level $items $inverters 8 $leaf_count 1000 $effort clk_gate${index}_leaf]
    tree_level $halves $inverters 8 1 1000 $effort clk_gate${index}_output
    incr index
}

# Free registers
# Two inverter levels drive them, and a buffer ahead of each pre-leaf inverter stands where the gated
# registers have their gate, which it matches in delay. Inverters rather than buffers at the leaves save
# about a third of the leaves' power, because a buffer's first stage toggles too.
# Leaves and pre-leaves are filled evenly, seven to a group, and a group is split for its span only into
# halves of three or more. In run S7 a leaf with one or two registers, far from the rest, came out up to
# 0.16 ns early. Groups of eight needed larger leaves, which cost more power than the extra leaves.
proc even_level {items span prefix} {
    upvar inverters inverters effort effort
    tree_level $items $inverters 8 [expr {([llength $items] + 6) / 7}] $span $effort $prefix 3
}
set leaves [even_level [tree_pin_items $registers] 250 clk_leaf]
set pre_leaves [even_level $leaves 400 clk_pre]
set delays [tree_level $pre_leaves $buffers 1 1 0 $effort clk_delay]

# Gates at the leaves
# A leaf gate hangs on a twig like the register file's gates, but drives one buffer for every eight of its
# registers in place of their output inverter and two leaves, so that it sees the clock only a buffer and its
# own delay ahead of them. Its registers are six cells from clk and are balanced to the same arrival. The
# kit's gate is too weak to drive eight clock pins itself.
set leaf_gate_index 0
foreach gate $leaf_gates {
    set loads {}
    foreach iterm [[[[$gate getInst] findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set items [tree_pin_items $loads]
    lassign [tree_centre $items] x y
    [$gate getInst] setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    tree_level $items $buffers 8 [expr {([llength $items] + 7) / 8}] 1000 $effort clk_leaf_gate${leaf_gate_index}_leaf
    incr leaf_gate_index
}
set late_leaves [even_level [tree_pin_items $predecode] 250 clk_late_leaf]
set late_pre [even_level $late_leaves 400 clk_late_pre]
set late_delay [tree_level $late_pre $buffers 1 1 0 $effort clk_late_delay]
lappend delays {*}[tree_level $late_delay $buffers 1 1 0 $effort clk_late_extra]

# Upper levels
# Inverters, which are about twice as fast as buffers of the same size here. There are four of them, so the
# gates see a rising edge. Below a quarter of the largest size a step changes their delay by more than the
# lower levels can make up for, so they get no smaller.
set upper_cells [lrange $inverters 2 end]
set twigs [tree_level [concat [tree_pin_items [concat $gates $leaf_gates]] $delays] $upper_cells 8 1 1000 $effort clk_twig]
set branches [tree_level $twigs $upper_cells 8 4 1000 $effort clk_branch]
set trunk [tree_level $branches $upper_cells 8 1 2000 $effort clk_trunk]

# Root
# The root stands inside the core below the clk pin, and drives the trunk at the centre of the branches.
set pin [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set root_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set root_y [expr {min([$pin yMin], [$core yMax]) / double($dbu) - 10.0}]
tree_level [list [list [lindex $trunk 0 0] $root_x $root_y [lindex $trunk 0 3]]] {sg13g2_inv_16} 8 1 2000 $effort clk_root

# Supplies of the new cells
global_connect

# Tree cells by level
set tree [tree_buffers $clock_net]
foreach gate [concat $gates $leaf_gates] { lappend tree {*}[tree_buffers [[[$gate getInst] findITerm GCLK] getNet]] }
set by_level [dict create]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $tree] {
    set level [regsub {^clk_(leaf_)?gate[0-9]+_} [regsub {_[0-9]+$} [$inst getName] {}] {clk_\1gate_}]
    dict lappend by_level $level $inst
    [tree_output_net $inst] setSigType CLOCK
}

# Balance
set scene [expr {"slow" in [lmap item [sta::scenes] { $item name }] ? "slow" : ""}]
detailed_placement
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# Sign-off holds clock pins to 150 ps at the typical corner, about 0.23 ns at the slow one.
set slew 0.20

proc level_loads {insts} {
    set pins {}
    foreach inst $insts { lappend pins {*}[tree_loads $inst] }
    return $pins
}

# Branches and twigs
# They are sized so that every gate and delay buffer sees the clock at one time, their mean arrival as the
# twigs were first sized, kept fixed from round to round. Sized for their load alone, the twigs of run S7
# handed the clock on over 0.10 ns apart.
proc twig_loads {branch} {
    set block [ord::get_db_block]
    level_loads [lmap pin [tree_loads $branch] { $block findInst [get_full_name [get_cells -of_objects $pin]] }]
}
set gate_time [tree_arrival [level_loads [dict get $by_level clk_twig]] clk $scene]
foreach round {1 2 3} {
    tree_balance [dict get $by_level clk_branch] $upper_cells clk $gate_time $scene $slew 2 twig_loads
    tree_balance [dict get $by_level clk_twig] $upper_cells clk $gate_time $scene $slew 2 tree_loads
}

# Gates, delay buffers and leaves
# Every register meets the gated registers' mean arrival at the slow corner. A leaf is judged by all the
# registers of its driver, because a larger leaf loads the driver and delays its neighbours. The free
# registers' leaves and pre-leaves switch every cycle and take most of the tree's power, so of two sizes
# within 5 ps of each other the smaller is kept.
set gated_pins {}
foreach gate $gates { lappend gated_pins {*}[tree_sinks [$gate getInst]] }
set target [tree_arrival $gated_pins clk $scene]
set late [expr {$target + $predecode_skew}]

set spare 0.005
foreach round {1 2 3} {
    tree_balance [dict get $by_level clk_gate_output] $inverters clk $target $scene $slew 2 tree_sinks $spare
    tree_balance [dict get $by_level clk_delay] $delay_cells clk $target $scene $slew 2 tree_sinks $spare
    if {[dict exists $by_level clk_leaf_gate_leaf]} {
        tree_balance [dict get $by_level clk_leaf_gate_leaf] $buffers clk $target $scene $slew 2 tree_sibling_sinks $spare
    }
    tree_balance [dict get $by_level clk_pre] $inverters clk $target $scene $slew 2 tree_sinks $spare
    tree_balance [dict get $by_level clk_late_extra] $delay_cells clk $late $scene $slew 2 tree_sinks $spare
    tree_balance [dict get $by_level clk_late_delay] $delay_cells clk $late $scene $slew 2 tree_sinks $spare
    tree_balance [dict get $by_level clk_late_pre] $inverters clk $late $scene $slew 2 tree_sinks $spare
    tree_balance [dict get $by_level clk_gate_leaf] $inverters clk $target $scene $slew 2 tree_sibling_sinks $spare
    tree_balance [dict get $by_level clk_leaf] $inverters clk $target $scene $slew 2 tree_sibling_sinks $spare
    tree_balance [dict get $by_level clk_late_leaf] $inverters clk $late $scene $slew 2 tree_sibling_sinks $spare
}
proc pins_of {iterms} { lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } }
set leaf_gated_pins {}
foreach gate $leaf_gates { lappend leaf_gated_pins {*}[tree_sinks [$gate getInst]] }
puts [format "Clock tree: target %.3f ns, gated %.3f ns, free %.3f ns, predecode %.3f ns, gated at leaves %s ns" $target \
    [tree_arrival $gated_pins clk $scene] [tree_arrival [pins_of $registers] clk $scene] \
    [tree_arrival [pins_of $predecode] clk $scene] \
    [expr {[llength $leaf_gated_pins] ? [format %.3f [tree_arrival $leaf_gated_pins clk $scene]] : "none"}]]

# Keep the tree
# Later repair must neither resize nor remove these cells.
foreach inst $tree { $inst setDoNotTouch 1 }

# Levels
set histogram {}
foreach entry [tree_depths $clock_net] { dict incr histogram [lindex $entry 1] }
puts "Clock tree: [llength $tree] cells, registers by cell levels from clk: $histogram"
if {[tcl::mathfunc::max {*}[dict keys $histogram]] > 8} {
    error "clock tree: registers lie more than eight cells from clk ($histogram)"
}
