# Tile utilization at placement
# The figure is the standard-cell area over the core area of the placed tile, before the clock tree. Its
# tolerance follows from the row grid: the core is a square of N whole rows, and one row more or less changes
# its area by about 2/N, so the nearest outline to any netlist lies within 52/N points of 52%.
# Environment: DATABASE, ROLE (placed, judged; or routed, reported only), PENDING (see pending.tcl)

source [file join [file dirname [info script]] pending.tcl]

proc cell_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    puts "utilization: FAIL, cannot read [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "DATABASE (not set)"}]"
    exit 1
}
set role [expr {[info exists ::env(ROLE)] ? $::env(ROLE) : "placed"}]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {int(round(double([$core dy]) / $row_height))}]
set area [cell_area $block]
if {$core_area <= 0.0 || $area <= 0.0 || $rows == 0} {
    puts "utilization: FAIL, [$block getName] has no core, rows or cells"
    exit 1
}

set utilization [expr {100.0 * $area / $core_area}]
if {$role eq "routed"} {
    puts [format "utilization of the routed tile: %.1f%% (%.0f of %.0f um2, fill cells left out), reported only" \
        $utilization $area $core_area]
    exit 0
}
set tolerance [expr {52.0 / $rows}]
set met [expr {abs($utilization - 52.0) <= $tolerance}]
set verdict [expr {$met ? "pass" : "FAIL"}]
set reason [pending_reason utilization]
if {!$met && $reason ne ""} { set verdict "OPEN (signoff/pending: $reason)" }
puts [format "utilization of the placed tile: %.1f%% (%.0f of %.0f um2, %d rows), target 52%% +- %.2f: %s" \
    $utilization $area $core_area $rows $tolerance $verdict]
exit [expr {$met || $reason ne "" ? 0 : 1}]
