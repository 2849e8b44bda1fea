# Cluster spare groups, shared out over the logic regions in proportion to their cells
# The regions lie around the tile grid: the south channel below it, the north arm above it, and the east arm
# beside it with the router. The few cells in the grid's channels count with the east arm.
source [file join [file dirname [info script]] .. common spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pec_tile"} { lappend tiles [$inst getBBox] }
}
if {[llength $tiles] != 4} { error "spares: [llength $tiles] tiles placed, not 4" }
set grid_bottom [expr {[tcl::mathfunc::min {*}[lmap box $tiles { $box yMin }]] / double($dbu)}]
set grid_top [expr {[tcl::mathfunc::max {*}[lmap box $tiles { $box yMax }]] / double($dbu)}]

set points [dict create south {} north {} east {}]
foreach point [spare_cell_points] {
    set y [lindex $point 1]
    set region [expr {$y < $grid_bottom ? "south" : ($y > $grid_top ? "north" : "east")}]
    dict lappend points $region $point
}

# Largest remainder
set total 0
dict for {region list} $points { incr total [llength $list] }
set counts [dict create]
set remainders {}
set given 0
dict for {region list} $points {
    set share [expr {double($::env(SPARE_GROUPS)) * [llength $list] / $total}]
    dict set counts $region [expr {int($share)}]
    incr given [expr {int($share)}]
    lappend remainders [list $region [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $::env(SPARE_GROUPS)} break
    dict incr counts [lindex $entry 0]
    incr given
}

set regions {}
dict for {region count} $counts {
    puts "Spares: $region region, [llength [dict get $points $region]] cells, $count groups"
    if {$count > 0} { lappend regions $region $count [dict get $points $region] }
}
spare_insert $regions
