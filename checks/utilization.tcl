# Tile utilization on the final layout
# Fill and decap cells (LEF class CORE SPACER) are left out, so the figure is comparable with the placed one.
# Environment: DATABASE

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    puts "utilization: FAIL, cannot read [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "DATABASE (not set)"}]"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
set spacers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    if {[$master getType] eq "CORE_SPACER"} { incr spacers; continue }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$core_area <= 0.0 || $cells == 0} {
    puts "utilization: FAIL, [$block getName] has no core or no cells"
    exit 1
}

# The floorplan check allows the same 3 points, because repair is estimated when the core is sized.
set utilization [expr {100.0 * $cell_area / $core_area}]
set verdict [expr {abs($utilization - 52.0) <= 3.0 ? "pass" : "FAIL"}]
puts [format "utilization of %s: %.1f%% (%d cells, %.0f of %.0f um2, %d fill cells left out), target 52%% +- 3: %s" \
    [$block getName] $utilization $cells $cell_area $core_area $spacers $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
