# Tile outline from the synthesized cell area
# The core is a square of whole rows, sized so that cells fill TILE_UTILIZATION percent of it once every
# flip-flop has its scan twin and placement repair has added TILE_REPAIR_GROWTH of the area.

source [file join [file dirname [file dirname [info script]]] common scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set twin [$db findMaster [dict get $scan_twins $name]]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
        incr flops
    }
}

set growth $::env(TILE_REPAIR_GROWTH)
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set rows [expr {int(ceil(sqrt($placed_area / $utilization) / $row_height))}]

# The outline is frozen with the RTL: TILE_ROWS holds it, and the sizing above only reports how far the
# netlist has moved from it.
if {[info exists ::env(TILE_ROWS)] && $::env(TILE_ROWS) ne ""} {
    puts [format "Tile sizing: the netlist asks for %d rows, the frozen outline has %d" $rows $::env(TILE_ROWS)]
    set rows $::env(TILE_ROWS)
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_height / $site_width) * $site_width}]

# The margins are whole rows and sites, so that the rows fill the core exactly.
set margin_y [expr {ceil($::env(TILE_CORE_MARGIN) / $row_height) * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts [format "Tile sizing: cells %.0f um2, scan twins of %d flip-flops %+.0f um2, repair %+.1f%%, placed %.0f um2" \
    $cell_area $flops $scan_area [expr {100 * $growth}] $placed_area]
puts [format "Tile sizing: core %.2f x %.2f um (%d rows) at %.1f%%, die %.2f x %.2f um" \
    $core_width $core_height $rows [expr {100 * $placed_area / $core_width / $core_height}] $die_width $die_height]
