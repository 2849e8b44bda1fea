# Read registers at the SRAM pins
# An SRAM's read access takes 5.0 to 5.4 ns of the cycle, so the registers that take its read word (directly
# or behind one gate) are fenced into a strip along its pin edge, beyond the halo.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(4.0 * $dbu)}]
set depth [expr {int(16.0 * $dbu)}]

# Registers that a net reaches through at most LEVELS gates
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

set fenced 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set registers {}
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend registers {*}[registers_behind [$iterm getNet] 1]
        set pin_y [[$iterm getBBox] yMin]
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} continue

    set pins_up [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2}]
    if {$pins_up} {
        set y1 [expr {[$box yMax] + $halo}]
        set y2 [expr {$y1 + $depth}]
    } else {
        set y2 [expr {[$box yMin] - $halo}]
        set y1 [expr {$y2 - $depth}]
    }
    set name "read_[string map {/ _} [$inst getName]]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach register $registers { $group addInst $register }
    incr fenced [llength $registers]
    puts [format "Read registers: %3d of %s in a strip %s its pins" [llength $registers] [$inst getName] \
        [expr {$pins_up ? "above" : "below"}]]
}
puts "Read registers: $fenced fenced at the SRAM pins"

# Channels between the tiles
# The channels carry the neighbor links and the vertical wires between the south channel and the north arm,
# whose only other way is TopMetal1. Soft blockages keep global placement's logic out of them, while repair
# may still put buffers there.
proc tile_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "pec_tile" && [string match $pattern [$inst getName]]} { return [$inst getBBox] }
    }
    utl::error FLW 921 "no tile matches $pattern"
}
set south_west [tile_box *tile_sw]
set north_east [tile_box *tile_ne]
set south_east [tile_box *tile_se]
set north_west [tile_box *tile_nw]
set vertical [odb::dbBlockage_create $block [$south_west xMax] [$south_west yMin] [$north_east xMin] [$north_east yMax]]
set horizontal [odb::dbBlockage_create $block [$south_west xMin] [$south_west yMax] [$north_east xMax] [$north_east yMin]]
$vertical setSoft
$horizontal setSoft

# Host read-data gather
# A host read takes its word from any of the four PE memory units, and the select that picks it is decoded once
# for all 32 bits. Left to the placer, the multiplexers spread out towards their far sources, and the decoded
# select became a long wire behind a two-input gate, with edges of up to 1.8 ns. The gather is kept in a box
# beside the AXI4-Lite slave, in the south channel below the channel between the western and eastern tiles,
# so that its selects stay short and the long wires are the memory units' registered read words, which
# repair can buffer.
proc gather_cone {inst depth} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [$inst getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {![string match u_cfg_xfer/* [$source getName]]} continue
            if {[[$source getMaster] isSequential] || $depth == 0} continue
            lappend found $source {*}[gather_cone $source [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $found]
}

set gather {}
foreach inst [$block getInsts] {
    if {[string match u_cfg_xfer/ack_rdata* [$inst getName]]} {
        lappend gather $inst {*}[gather_cone $inst 8]
    }
}
set gather [lsort -unique $gather]
set gather_width [expr {int(400.0 * $dbu)}]
set gather_x [expr {([$south_west xMax] + [$south_east xMin] - $gather_width) / 2}]
set gather_y [expr {int(10.0 * $dbu)}]
set gather_top [expr {[$south_west yMin] - int(10.0 * $dbu)}]
set region [odb::dbRegion_create $block host_gather]
odb::dbBox_create $region $gather_x $gather_y [expr {$gather_x + $gather_width}] $gather_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region host_gather]
foreach inst $gather { $group addInst $inst }
puts [format "Host read gather: %d cells in a 400 x %.0f um box at (%.0f, %.0f)" [llength $gather] \
    [expr {double($gather_top - $gather_y) / $dbu}] [expr {double($gather_x) / $dbu}] [expr {double($gather_y) / $dbu}]]
