# Hand-off netlists of a routed block
read_db $::env(DATABASE)

# Timing netlist
# The antenna diodes stay in, because the extracted parasitics name their pins. Only cells without a signal
# pin (fill and decap) are left out.
set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend removed [$master getName] }
    }
}
write_verilog -remove_cells $removed $::env(NETLIST)

# Netlist with supplies
# Every instance stays in, fill cells too, so that it lists the layout cell for cell.
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
