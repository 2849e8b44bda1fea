# Antenna diodes at the tile's inputs
# The cluster's sign-off counts a top-level wire into a tile input against the gates behind the pin from the
# pin's own metal, while the tile's wires reach those gates only on Metal4. A diode beside every input pin
# gives the abstract a diffusion area on the pin, so that any route of the cluster's into it meets the kit's
# limit. The clock input is left out, since its net is the root of the tree.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(TILE_DIODE_CELL)]
set core [$block getCoreArea]
set count 0

foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] eq "clk"} continue

    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$diode getHeight])}]
    set inst [odb::dbInst_create $block $diode "antenna_input_[incr count]"]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "Antennas: $count diodes beside the tile's inputs"

global_connect
detailed_placement
check_placement
