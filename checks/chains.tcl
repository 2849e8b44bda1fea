# Scan chains of a netlist, traced from each scan_in port to its scan_out port
# Environment: NETLIST, TOP, LEFS, CHAINS (ports), OWN (chains of this level's own flip-flops),
# TABLE (written: chain, length, inversion, status), optionally BLOCK_TABLE (the tile's table, for
# chains that pass through tiles) and TARGET (own chains wanted; judges count and balance).

foreach name {NETLIST TOP LEFS CHAINS OWN TABLE} {
    if {![info exists ::env($name)]} { puts "chains: FAIL, $name is not set"; exit 1 }
}
foreach file [concat $::env(NETLIST) $::env(LEFS)] {
    if {![file readable $file]} { puts "chains: FAIL, cannot read $file"; exit 1 }
}
foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

# Chains of a hardened block, by its scan_in pin
set segments {}
if {[info exists ::env(BLOCK_TABLE)]} {
    if {![file readable $::env(BLOCK_TABLE)]} { puts "chains: FAIL, cannot read $::env(BLOCK_TABLE)"; exit 1 }
    set stream [open $::env(BLOCK_TABLE)]
    foreach line [split [read $stream] "\n"] {
        if {[llength $line] == 4} { dict set segments [lindex $line 0] [lrange $line 1 end] }
    }
    close $stream
}

# Cells that pass a scan bit on within the cycle, and the inversion they add
proc repeater {master} {
    if {[regexp {^sg13g2_(buf_|dlygate)} $master]} { return 0 }
    if {[regexp {^sg13g2_inv_} $master]} { return 1 }
    return ""
}

# Every scan input, block pin and port that NET reaches through repeaters and lockup latches
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set inversion [repeater $master]
            if {$inversion ne ""} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] [expr {$parity ^ $inversion}]]
                    }
                }
            } elseif {[regexp {^sg13g2_dl[hl]} $master] && $pin eq "D"} {
                foreach {out inversion} {Q 0 Q_N 1} {
                    set term [$inst findITerm $out]
                    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                        lappend pending [list [$term getNet] [expr {$parity ^ $inversion}]]
                    }
                }
            } elseif {[regexp {^sg13g2_sdf} $master] && $pin eq "SCD"} {
                lappend found [list flop $iterm $parity]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin]} {
                lappend found [list block $iterm $parity]
            }
        }
    }
    return $found
}

# Driver of a port's net, or NULL
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

set chains $::env(CHAINS)
set table {}
set on_chain 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length 0
    set parity 0
    set status stitched
    set where ""
    set start [$block findBTerm "scan_in\[$chain\]"]
    set finish [$block findBTerm "scan_out\[$chain\]"]
    if {$start eq "NULL" || $finish eq "NULL"} {
        puts "chains: FAIL, $::env(TOP) has no scan_in\[$chain\] or scan_out\[$chain\]"
        exit 1
    }
    set end_net [$finish getNet]
    set end_driver [expr {$end_net eq "NULL" ? "NULL" : [driver $end_net]}]
    set net [$start getNet]
    if {$end_net eq "NULL" || ($end_driver ne "NULL" && [regexp {^sg13g2_tie} [[[$end_driver getInst] getMaster] getName]])} {
        set status tied
        set where "scan_out\[$chain\] is tied off"
        set net NULL
    }
    set visited {}
    while {$net ne "NULL"} {
        set next {}
        set ended ""
        foreach load [scan_loads $net] {
            lassign $load kind object inverted
            if {$kind eq "port"} {
                if {[$object getName] eq "scan_out\[$chain\]"} { set ended $inverted }
            } else {
                lappend next $load
            }
        }
        if {$ended ne "" && ![llength $next]} {
            set parity [expr {$parity ^ $ended}]
            break
        }
        if {[llength $next] != 1} {
            set status [expr {[llength $next] ? "forked" : "broken"}]
            set where "after $length flip-flops, net [$net getName] reaches [llength $next] scan inputs"
            break
        }
        lassign [lindex $next 0] kind iterm inverted
        set inst [$iterm getInst]
        if {[dict exists $visited [$inst getName]]} {
            set status loop
            set where "at [$inst getName]"
            break
        }
        dict set visited [$inst getName] 1
        set parity [expr {$parity ^ $inverted}]
        if {$kind eq "flop"} {
            incr length
            incr on_chain
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} { set status broken; set where "at [$inst getName], whose Q is open" }
        } else {
            regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> pin
            if {![dict exists $segments $pin]} {
                set status broken
                set where "at [$inst getName]/scan_in\[$pin\], with no chain table for its block"
                break
            }
            lassign [dict get $segments $pin] inner inner_parity inner_status
            if {$inner_status ne "stitched"} {
                set status $inner_status
                set where "inside [$inst getName], chain $pin"
                break
            }
            incr length $inner
            set parity [expr {$parity ^ $inner_parity}]
            set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
            if {$net eq "NULL"} { set status broken; set where "at [$inst getName]/scan_out\[$pin\], which is open" }
        }
    }
    lappend table [list $chain $length $parity $status]
    puts [format "chain %2d: %4d flip-flops%s, %s %s" $chain $length [expr {$parity ? ", inverted" : ""}] $status $where]
}

set stream [open $::env(TABLE) w]
foreach row $table { puts $stream [join $row " "] }
close $stream

# Spare flip-flops stay out of the chains until an ECO uses them, which joins their output to a net.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    if {[string match spare_g* [$inst getName]] && [[$inst findITerm Q] getNet] eq "NULL"} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
puts "scan flip-flops of $::env(TOP) on no chain: [expr {$scan_flops - $on_chain}] of $scan_flops, and $spare_flops spares"

if {![info exists ::env(TARGET)]} { exit 0 }

# Count and balance
set failures 0
set own_lengths {}
set own_stitched 0
foreach row $table {
    lassign $row chain length parity status
    if {$chain in $::env(OWN)} {
        if {$status eq "stitched"} { incr own_stitched; lappend own_lengths $length }
    } elseif {$status ne "stitched"} {
        incr failures
        puts "chain $chain through a block: $status"
    }
}
set wanted $::env(TARGET)
set verdict [expr {$own_stitched == $wanted && [llength $::env(OWN)] == $wanted ? "pass" : "FAIL"}]
if {$verdict ne "pass"} { incr failures }
puts "chains of $::env(TOP)'s own flip-flops: $own_stitched stitched of [llength $::env(OWN)] ports, target $wanted: $verdict"
if {[llength $own_lengths]} {
    set longest [tcl::mathfunc::max {*}$own_lengths]
    set shortest [tcl::mathfunc::min {*}$own_lengths]
    set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
    set verdict [expr {$spread <= 10.0 && $shortest > 0 ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr failures }
    puts [format "chain balance of %s: longest %d, shortest %d, %.1f%% apart, target at most 10%%: %s" \
        $::env(TOP) $longest $shortest $spread $verdict]
} else {
    incr failures
    puts "chain balance of $::env(TOP): no stitched chain: FAIL"
}
exit [expr {$failures ? 1 : 0}]
