# Cluster pins by edge, after the data flow
# The router link sits on the notch's two inner edges, by the router at its inner corner. The pixel streams
# face the stream buffers at the north arm's western end. Clocks, resets, scan and AXI4-Lite share the south
# edge below the channel between the western and eastern tiles, where the AXI4-Lite slave stands in the south
# channel and the wires to the northern tiles start up that channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set notch [expr {double([$die xMax] - int(round(0.3 * ([$die xMax] - [$die xMin])))) / $dbu}]

# Port bits by bus name patterns, in the order of the patterns and then by bit
proc port_names {block patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit]} continue
            if {[string match $pattern $bus] && $name ni $names} {
                lappend bits [list $bus [expr {$bit eq "" ? -1 : $bit}] $name]
            }
        }
        foreach bit [lsort -index 0 [lsort -integer -index 1 $bits]] { lappend names [lindex $bit 2] }
    }
    return $names
}

# Pins in a row: along x on a vertical layer at height y, or along y on a horizontal layer at x.
# The pin's outer end lies on the edge at x or y, and the row starts on a track.
proc place_row {names layer axis start step edge inward} {
    set pitch [expr {$axis eq "x" ? 0.48 : 0.42}]
    set at [expr {ceil($start / $pitch) * $pitch}]
    set step [expr {ceil($step / $pitch) * $pitch}]
    set centre [expr {$edge + 0.5 * $inward}]
    foreach name $names {
        set location [expr {$axis eq "x" ? [list $at $centre] : [list $centre $at]}]
        set size [expr {$axis eq "x" ? {0.28 1.0} : {1.0 0.28}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set at [expr {$at + $step}]
    }
    return $at
}

# Router link, on the notch's south and west edges
set link_out [port_names $block {link_out_valid link_out_ready link_out_data}]
set link_in [port_names $block {link_in_valid link_in_ready link_in_data}]
place_row $link_out Metal2 x [expr {$notch + 30.0}] 4.8 $notch -1.0
place_row $link_in Metal3 y [expr {$notch + 30.0}] 4.2 $notch -1.0

# Pixel streams, on the west edge
set streams [port_names $block {s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast s_axis_tdata
    m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast m_axis_tdata}]
place_row $streams Metal3 y [expr {$side - 340.0}] 4.2 0.0 1.0

# Clocks, resets, scan and AXI4-Lite, on the south edge, centred on the tile grid's vertical channel
# The clocks and resets stand in the middle of the row, below the centre of the grid, where the tiles' clock
# pins meet, so that the trees reach the north arm and the east arm alike. The AXI4-Lite write channels and
# the scan inputs are west of them, the read channels and the scan outputs east. The grid starts 15 um from
# the west edge, its tile frames are CLUSTER_TILE_FRAME wide and its channel is 30 um (macros.tcl). The pins
# stand two tracks apart, so that their wires fan out over most of the south channel.
set south [port_names $block {scan_in s_axil_aw* s_axil_w* s_axil_b* clk rst_n cfg_clk cfg_rst_n scan_en
    s_axil_ar* s_axil_r* scan_out}]
set grid_centre [expr {15.0 + [lindex $::env(CLUSTER_TILE_FRAME) 0] + 15.0}]
set pin_step 7.6
set first_clock [lsearch -exact $south clk]
place_row $south Metal2 x [expr {$grid_centre - $pin_step * ($first_clock + 2)}] $pin_step 0.0 1.0

set placed 0
foreach bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed } }
puts "Pins: [llength $link_out] and [llength $link_in] on the notch, [llength $streams] west, [llength $south] south;\
    $placed of [llength [$block getBTerms]] placed"
