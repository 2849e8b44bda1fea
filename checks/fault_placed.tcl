# Bad copy of a placed database for check-placed-fault: one SRAM unplaced and one cell's ground pin cut
read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cut 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
            $iterm disconnect
            set cut 1
        }
    }
    if {$cut} break
}
write_db $::env(OUT)
