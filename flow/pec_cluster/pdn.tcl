# Cluster power grid
# The supply pins are vertical TopMetal1 straps over the whole outline but the notch. They join the cells'
# Metal1 rails directly, land on the tiles' horizontal Metal5 straps, and land on horizontal Metal5 straps laid
# over every SRAM, which cross the SRAMs' vertical Metal4 supply pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch and offset
# The pairs stand 151.2 um apart: the top's drop was 0.053% of its 1.5% share with half that pitch (run S5),
# and the TopMetal1 tracks between the pairs carry the wires between the north arm and the rest over the
# tiles. A pair over the channel between the western and eastern tiles, or over the column between the NE
# tile and the notch, would stack vias down to every rail there and take the tracks that their vertical
# wires need, so the first offset from 20 um that keeps every pair clear of both is taken. The column is
# taken from the NE tile's frame.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {double([$die xMax] - int(round(0.3 * ([$die xMax] - [$die xMin])))) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pec_tile"} continue
    if {[string match *tile_sw [$inst getName]]} { set channel_west [expr {double([[$inst getBBox] xMax]) / $dbu}] }
    if {[string match *tile_se [$inst getName]]} { set channel_east [expr {double([[$inst getBBox] xMin]) / $dbu}] }
}
set column_west [expr {$channel_east + [lindex $::env(CLUSTER_TILE_FRAME) 0]}]
set windows [list $channel_west $channel_east $column_west $notch_x]
set pitch 151.2
set pair 16.0
set margin 2.0
for {set offset 20.0} {$offset < 20.0 + $pitch} {set offset [expr {$offset + 0.48}]} {
    set clear 1
    foreach {low high} $windows {
        for {set x [expr {$offset + $pitch * floor(($low - $offset - $pair) / $pitch)}]} {$x < $high + $margin} {set x [expr {$x + $pitch}]} {
            if {$x + $pair > $low - $margin} { set clear 0 }
        }
    }
    if {$clear} break
}
if {!$clear} { utl::error FLW 931 "no strap offset keeps the channel and the column clear" }
puts [format "Grid: TopMetal1 pairs every %.1f um from %.2f um, clear of %.2f to %.2f and %.2f to %.2f um" \
    $pitch $offset {*}$windows]

# Rails and straps
define_pdn_grid -name cluster -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid cluster -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid cluster -layer TopMetal1 -width 4.0 -pitch $pitch -offset $offset -spacing 8.0
add_pdn_connect -grid cluster -layers {Metal1 TopMetal1}

# SRAMs
# A Metal5 pair every 30 um crosses both the periphery's VDD! pins (the lower 39 um of the SRAM) and the
# array's VDDARRAY! pins (the upper 73 um) in either orientation, and leaves most of Metal5 to the signals.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 4.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tiles
define_pdn_grid -name tile -macro -cells {pec_tile} -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
