# Flat netlist of a database or a Verilog netlist, one line a port, net, cell and pin, for the cone planner
# DATABASE=X.odb, or NETLIST=X.v with TOP and LEFS; OUT=file

source [file join [file dirname [info script]] read_design.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

proc net_name {net} {
    if {$net eq "NULL"} { return "-" }
    return [$net getName]
}

# Ports and nets
foreach bterm [$block getBTerms] {
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [net_name [$bterm getNet]]] "\t"]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    puts $out [join [list net [$net getName] [$net isDoNotTouch] [$net getSigType]] "\t"]
}

# Cells and their signal pins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out [join [list inst [$inst getName] [$master getName] $x $y [$inst isDoNotTouch] [$inst getPlacementStatus]] "\t"]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        puts $out [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] [net_name [$iterm getNet]]] "\t"]
    }
}
close $out
