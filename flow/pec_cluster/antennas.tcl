# Antenna diodes at the tiles' edges

set block [ord::get_db_block]
set db [ord::get_db]
set diode [$db findMaster $::env(CLUSTER_DIODE_CELL)]

proc add_diode {block diode net x y name} {
    set inst [odb::dbInst_create $block $diode $name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Diodes
# The tile's abstract gives the router's antenna check no view of the gates inside, so a long top-level wire
# into a tile input, or out of a tile output into one of our gates, can charge a gate with no diffusion on
# it until the last metal joins the driver. A diode goes beside each tile input and beside each gate that a
# tile output drives; legalizing then moves the diodes onto the nearest free sites.
set at_tiles 0
set at_gates 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "pec_tile"} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $block $diode $net [$box xMin] [$box yMin] "antenna_tile_[incr at_tiles]"
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal] || [[$sink getInst] getMaster] eq [$tile getMaster]} continue
                if {[[[$sink getInst] getMaster] getType] ne "CORE"} continue
                lassign [[$sink getInst] getLocation] x y
                add_diode $block $diode $net $x $y "antenna_gate_[incr at_gates]"
            }
        }
    }
}
puts "Antennas: $at_tiles diodes beside tile inputs, $at_gates beside gates that the tiles drive"

global_connect
detailed_placement
check_placement
