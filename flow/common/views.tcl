# Abstract views of a placed block at one corner
# Each corner is written in a session of its own, because a session that holds several corners gives the
# fast view the slow corner's clock-to-output times.
read_liberty $::env(LIBERTY)
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(RC)
estimate_parasitics -placement

# The timing model includes the clock's source latency, which belongs to the cluster.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name "[[ord::get_db_block] getName]_$::env(CORNER)" $::env(LIB_OUT)

# Abstract
# Every layer that the block uses is closed over the die, except the supply layer: its straps are the block's
# pins, and the cluster routes between them.
if {$::env(LEF_OUT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
    set file [open $::env(LEF_OUT)]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set obstruction 0
    set skipping 0
    foreach line $lines {
        set word [lindex $line 0]
        if {$word eq "OBS"} { set obstruction 1 }
        if {$obstruction && $word in {LAYER END}} {
            set skipping [expr {$word eq "LAYER" && [lindex $line 1] eq $::env(SUPPLY_LAYER)}]
        }
        if {$word eq "END"} { set obstruction 0 }
        if {!$skipping} { lappend kept $line }
    }
    set file [open $::env(LEF_OUT) w]
    puts -nonewline $file [join $kept "\n"]
    close $file
}
