# Netlist of a database or of a synthesised netlist, without the ports named in REMOVE_PORTS
# DATABASE=X.odb, or NETLIST=X.v with TOP and LEFS; OUT=file

source [file join [file dirname [info script]] read_design.tcl]
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        if {![string match "$pattern\\\[*" [$bterm getName]] && [$bterm getName] ne $pattern} continue
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(OUT)
