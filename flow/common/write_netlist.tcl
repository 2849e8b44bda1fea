# Netlist of a stage for the equivalence check, without the ports named in REMOVE_PORTS
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        if {![string match "$pattern\\\[*" [$bterm getName]] && [$bterm getName] ne $pattern} continue
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST)
