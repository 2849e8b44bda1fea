# Bad copies of the tile's netlist for the scan and clock-gate checks
# Environment: NETLIST, LEFS, OUT, FAULT (cut_chain: one scan input tied low; drop_enable: one
# flip-flop of a chain with its scan enable tied low; bypass_gates: every register-file flip-flop on clk)

foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design pec_tile
set block [ord::get_db_block]

# A net tied low, made if the netlist has none
proc low_net {block} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
        set net [[$inst findITerm L_LO] getNet]
        if {$net ne "NULL"} { return $net }
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_tie]
    set net [odb::dbNet_create $block fault_low]
    [$inst findITerm L_LO] connect $net
    return $net
}

# The middle scan flip-flop of the netlist
proc middle_flop {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return [lindex $flops [expr {[llength $flops] / 2}]]
}

switch $::env(FAULT) {
    cut_chain {
        set flop [middle_flop $block]
        set pin [$flop findITerm SCD]
        $pin disconnect
        $pin connect [low_net $block]
        puts "scan input of [$flop getName] tied low"
    }
    drop_enable {
        set flop [middle_flop $block]
        set pin [$flop findITerm SCE]
        $pin disconnect
        $pin connect [low_net $block]
        puts "scan enable of [$flop getName] tied low"
    }
    bypass_gates {
        set clock [[$block findBTerm clk] getNet]
        set moved 0
        foreach inst [$block getInsts] {
            if {![regexp {^u_regfile\\?/} [$inst getName]]} continue
            if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $clock
            incr moved
        }
        puts "$moved register-file flip-flops moved to clk"
    }
    default {
        puts "unknown fault $::env(FAULT)"
        exit 1
    }
}
write_verilog $::env(OUT)
