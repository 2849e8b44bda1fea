# Tiles and SRAMs, placed from the data flow
# The four tiles form a 2x2 grid in the southwest corner, above the south channel, mirrored about the grid's
# centre so that neighbor pins face each other and the clock pins meet in the middle. The northern tiles'
# SRAM pairs sit at the foot of the north arm with their pins down toward them, and both stream buffers stack
# above the NW pair at the western end by the pixel stream pins. The southern tiles' memory edges face the
# south channel, which carries their wires east into the east arm below the notch, where their SRAMs stand
# in rows, the SE pair lowest. The sizes below are derived in the plan's Sizes and margins.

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
# Each tile stands in the corner of its frame that faces the grid's centre, and the frames stand a channel
# apart, so a tile smaller than its frame keeps the channels at their width and place.
set west 15.0
set south_channel 158.76
set channel 30.0
lassign $::env(CLUSTER_TILE_FRAME) frame_width frame_height
set tile_sw [find_macro pec_tile *tile_sw]
set tile_se [find_macro pec_tile *tile_se]
set tile_nw [find_macro pec_tile *tile_nw]
set tile_ne [find_macro pec_tile *tile_ne]
set tile_width [micron [[$tile_sw getMaster] getWidth]]
set tile_height [micron [[$tile_sw getMaster] getHeight]]
if {$tile_width > $frame_width || $tile_height > $frame_height} {
    utl::error FLW 917 [format "tile of %.2f x %.2f um is larger than its frame of %.2f x %.2f um" \
        $tile_width $tile_height $frame_width $frame_height]
}

# Rounding down to the site grid narrows the channels, never widens them.
set east_x [expr {$west + $frame_width + $channel}]
set north_y [expr {$south_channel + $frame_height + $channel}]
place_at $tile_sw [expr {$east_x - $channel - $tile_width}] [expr {$north_y - $channel - $tile_height}] R0
place_at $tile_se $east_x [expr {$north_y - $channel - $tile_height}] MY
place_at $tile_nw [expr {$east_x - $channel - $tile_width}] $north_y MX
place_at $tile_ne $east_x $north_y R180

# The column between the NE tile and the notch carries the north arm's wires to the router at the notch's
# inner corner. The south channel carries the southern tiles' memory and router wires east.
set notch [expr {0.7 * $side}]
set grid_east [expr {[micron [[$tile_ne getBBox] xMin]] + $frame_width}]
set grid_north [expr {[micron [[$tile_ne getBBox] yMin]] + $frame_height}]
set grid_south [micron [[$tile_sw getBBox] yMin]]
set column [expr {$notch - $grid_east}]
if {$column < 60.0} { utl::error FLW 912 [format "column of %.1f um east of the tiles, 60 needed; the outline is too small" $column] }
if {$grid_south < 130.0} { utl::error FLW 914 [format "south channel of %.1f um, 130 needed; the outline is too small" $grid_south] }

# Places a tile's program and data SRAM side by side at height y, the program SRAM at the tile's outer edge
# The eastern tiles are mirrored, so their pairs are too.
proc place_pair {owner tile y orient} {
    set program [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist *mem_${owner}*]
    set data [find_macro RM_IHPSG13_1P_256x16_c2_bm_bist *mem_${owner}*]
    set program_width [micron [[$program getMaster] getWidth]]
    set data_width [micron [[$data getMaster] getWidth]]
    set gap $::pair_gap
    if {[string index $owner 1] eq "w"} {
        place_at $program $::west $y $orient
        set left [micron [[$program getBBox] xMin]]
        place_at $data [expr {$left + $program_width + $gap}] $y $orient
    } else {
        set right $::grid_east
        place_at $program [expr {$right - $program_width}] $y $orient
        place_at $data [expr {$right - $program_width - $gap - $data_width}] $y $orient
    }
    return [expr {$y + [micron [[$program getMaster] getHeight]]}]
}

# North arm: the NW and NE pairs over their tiles' frames, pins down across the read registers' channel
set ::west $west
set ::grid_east $grid_east
set ::pair_gap 10.0
set edge_margin 15.0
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

# East arm: the southern tiles' SRAMs in four rows against the east edge, each pair's program SRAM with its
# pins up and its data SRAM with its pins down across the pair's read channel. The SE pair takes the lowest
# rows, beside the south channel. Between the grid and the SRAMs a corridor stays free for the southern
# tiles' router wires, which climb to the router at the notch's inner corner.
proc place_east_pair {owner y} {
    set program [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist *mem_${owner}*]
    set data [find_macro RM_IHPSG13_1P_256x16_c2_bm_bist *mem_${owner}*]
    set right [expr {$::side - $::edge_margin}]
    set program_height [micron [[$program getMaster] getHeight]]
    place_at $program [expr {$right - [micron [[$program getMaster] getWidth]]}] $y MX
    set y [expr {$y + $program_height + $::read_channel}]
    place_at $data [expr {$right - [micron [[$data getMaster] getWidth]]}] $y R0
    return [expr {$y + $program_height}]
}
set ::side $side
set ::edge_margin $edge_margin
set ::read_channel $read_channel
set row_top [place_east_pair se $edge_margin]
set row_top [place_east_pair sw [expr {$row_top + $::pair_gap + $row_height}]]
set east_sram [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist *mem_se*]
set corridor [expr {[micron [[$east_sram getBBox] xMin]] - $grid_east}]
if {$corridor < 150.0} { utl::error FLW 915 [format "corridor of %.1f um west of the east arm's SRAMs, 150 needed; the outline is too small" $corridor] }

# The router and the cluster's control stand above the rows, below the notch.
if {$row_top > $notch - 300.0} { utl::error FLW 916 [format "east arm's SRAM rows reach %.1f um, less than 300 um below the notch" $row_top] }
puts [format "Macros: south channel %.1f um, column %.1f um, feeder channel %.1f um, east arm corridor %.1f um, SRAM rows to %.1f um" \
    $grid_south $column $feeder_channel $corridor $row_top]
