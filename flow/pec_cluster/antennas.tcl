# Antenna diodes beside the gates that the tiles drive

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
# A long top-level wire out of a tile output into one of our gates can charge that gate before the last
# metal joins it to the tile's driver. A diode goes beside each gate that a tile output drives; legalizing
# then moves the diodes onto the nearest free sites. The tile's inputs carry diodes of their own, which the
# abstract gives as a diffusion area on each pin.
set at_gates 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "pec_tile"} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {![$iterm isOutputSignal]} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal] || [[$sink getInst] getMaster] eq [$tile getMaster]} continue
            if {[[[$sink getInst] getMaster] getType] ne "CORE"} continue
            lassign [[$sink getInst] getLocation] x y
            add_diode $block $diode $net $x $y "antenna_gate_[incr at_gates]"
        }
    }
}
puts "Antennas: $at_gates diodes beside gates that the tiles drive"

global_connect
detailed_placement
check_placement
