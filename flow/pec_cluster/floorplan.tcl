# Cluster outline: a square die with its northeast 30% by 30% notched out
# OpenROAD's rows, pin placer and placers work on a rectangular core, so the die stays square and the notch
# is taken out of it: no rows, a placement blockage and a routing obstruction on every layer we route.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {[$die xMax] - [$die xMin]}]
set notch_x [expr {[$die xMax] - int(round(0.3 * $side))}]
set notch_y [expr {[$die yMax] - int(round(0.3 * $side))}]

# Rows
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_y || [$box xMax] <= $notch_x} continue
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set sites [expr {($notch_x - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# Blockages
# The obstructions stand 0.4 um inside the notch, so that the link pins on its edges keep their spacing.
odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]
set inset [expr {int(0.4 * $dbu)}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        [expr {$notch_x + $inset}] [expr {$notch_y + $inset}] [$die xMax] [$die yMax]
}
puts [format "Outline: %.2f um square, notch from (%.2f, %.2f)" \
    [expr {double($side) / $dbu}] [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]

source [file join [file dirname [info script]] pins.tcl]
