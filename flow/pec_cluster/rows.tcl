# Rows around the macros
# A 4 um strip round every tile and SRAM stays free of cells, so that pins and supply straps can be reached.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0 -row_min_width 10.0

# Column beside the notch
# Between the NE tile and the notch the rows would be cut off from every supply strap, which keep clear of
# the column, and the column's tracks belong to the wires between the north arm and the router. Up to the
# top of the NE tile's frame it holds no cells: its rows go, and a placement blockage keeps legalization out.
# Above the frame the rows stay, because beside the NE tile's SRAM pair they are the only rows at their
# height, and the placement checker numbers rows as if every height had one.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] - int(round(0.3 * ([$die xMax] - [$die xMin])))}]
set notch_y [expr {[$die yMax] - int(round(0.3 * ([$die yMax] - [$die yMin])))}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pec_tile" && [string match *tile_ne [$inst getName]]} {
        set column_west [[$inst getBBox] xMax]
        set grid_top [expr {[[$inst getBBox] yMin] + int(round([lindex $::env(CLUSTER_TILE_FRAME) 1] * [$block getDbUnitsPerMicron]))}]
    }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $column_west && [$box xMax] <= $notch_x && [$box yMax] > $notch_y && [$box yMin] < $grid_top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
odb::dbBlockage_create $block $column_west $notch_y $notch_x $grid_top
puts "Rows: $removed removed from the column beside the notch"
