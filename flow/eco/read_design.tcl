# A database, or a Verilog netlist with its LEFs: DATABASE=X.odb, or NETLIST=X.v with TOP and LEFS
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    read_db $::env(DATABASE)
} else {
    foreach lef $::env(LEFS) { read_lef $lef }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
