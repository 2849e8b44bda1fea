# Tiles and SRAMs, placed from the data flow
# The four tiles form a 2x2 grid against the west edge, above the south band, mirrored about the grid's
# centre so that neighbor pins face each other and the clock pins meet in the middle. Each tile's program
# and data SRAM sit beside its memory edge with their pins toward it: the southern tiles' pairs in the south
# band, the northern tiles' pairs at the foot of the north arm. Both stream buffers stack above the NW pair,
# pins facing each other across the feeders' channel, at the western end by the pixel stream pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc micron {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# The one instance of MASTER whose name matches PATTERN
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { utl::error FLW 911 "[llength $found] instances of $master match $pattern" }
    return [lindex $found 0]
}

# Places an instance with its lower-left corner at x y (microns), snapped down to the site grid
proc place_at {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
    $inst setOrient $orient
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro: %-32s %-5s (%8.2f, %8.2f) to (%8.2f, %8.2f)" [$inst getName] $orient \
        [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

# Tiles
set west 15.0
set south_band 250.0
set channel 30.0
set tile_sw [find_macro pec_tile *tile_sw]
set tile_se [find_macro pec_tile *tile_se]
set tile_nw [find_macro pec_tile *tile_nw]
set tile_ne [find_macro pec_tile *tile_ne]

# Rounding down to the site grid narrows the channels, never widens them.
place_at $tile_sw $west $south_band R0
set east_x [expr {[micron [[$tile_sw getBBox] xMax]] + $channel}]
set north_y [expr {[micron [[$tile_sw getBBox] yMax]] + $channel}]
place_at $tile_se $east_x [micron [[$tile_sw getBBox] yMin]] MY
place_at $tile_nw [micron [[$tile_sw getBBox] xMin]] $north_y MX
place_at $tile_ne $east_x $north_y R180

# The column between the NE tile and the notch holds the router.
set grid_east [micron [[$tile_ne getBBox] xMax]]
set grid_north [micron [[$tile_ne getBBox] yMax]]
set column [expr {0.7 * $side - $grid_east}]
if {$column < 90.0} { utl::error FLW 912 [format "column of %.1f um east of the tiles; the outline is too small" $column] }

# Places a tile's program and data SRAM side by side at height y, the program SRAM at the tile's outer edge
# The eastern tiles are mirrored, so their pairs are too.
proc place_pair {owner tile y orient} {
    set program [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist *mem_${owner}*]
    set data [find_macro RM_IHPSG13_1P_256x16_c2_bm_bist *mem_${owner}*]
    set program_width [micron [[$program getMaster] getWidth]]
    set data_width [micron [[$data getMaster] getWidth]]
    set gap $::pair_gap
    if {[string index $owner 1] eq "w"} {
        set left [micron [[$tile getBBox] xMin]]
        place_at $program $left $y $orient
        place_at $data [expr {$left + $program_width + $gap}] $y $orient
    } else {
        set right [micron [[$tile getBBox] xMax]]
        place_at $program [expr {$right - $program_width}] $y $orient
        place_at $data [expr {$right - $program_width - $gap - $data_width}] $y $orient
    }
    return [expr {$y + [micron [[$program getMaster] getHeight]]}]
}

# South band: the SW and SE pairs along the south edge, pins up toward their tiles
set ::pair_gap 10.0
set edge_margin 15.0
place_pair sw $tile_sw $edge_margin MX
place_pair se $tile_se $edge_margin R180

# North arm: the NW and NE pairs over their tiles, pins down across the read registers' channel
set read_channel 50.0
place_pair nw $tile_nw [expr {$grid_north + $read_channel}] R0
set pair_top [place_pair ne $tile_ne [expr {$grid_north + $read_channel}] MY]

# Stream buffers: the output buffer's pins up and the input buffer's pins down, with the feeders between.
# They stand 25 um in from the west edge, so that the stream pins' wires pass beside them.
set stream_in [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *stream_in*]
set stream_out [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *stream_out*]
set buffer_height [micron [[$stream_in getMaster] getHeight]]
set buffer_x [expr {$west + 25.0}]
place_at $stream_out $buffer_x [expr {$pair_top + $::pair_gap + $row_height}] MX
place_at $stream_in $buffer_x [expr {$side - $edge_margin - $buffer_height}] R0
set feeder_channel [expr {[micron [[$stream_in getBBox] yMin]] - [micron [[$stream_out getBBox] yMax]]}]
if {$feeder_channel < 30.0} {
    utl::error FLW 913 [format "feeder channel of %.1f um in the north arm; the outline is too small" $feeder_channel]
}
puts [format "Macros: column %.1f um, read channel %.1f um, feeder channel %.1f um" $column $read_channel $feeder_channel]
