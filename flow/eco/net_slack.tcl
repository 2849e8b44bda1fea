# Worst setup slack of every driven net of a routed database, and its driver's drive resistance at the
# slow corner, for the ECO planner's choice of nets to tap
# Environment: LIBERTY (list), DATABASE, SPEF, SDC, REPORT

source [file join [file dirname [info script]] .. common timing_session.tcl]

set file [open $::env(REPORT) w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set slack ""
    set resistance 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        set library_pin [get_lib_pins -quiet "*/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $library_pin]} { set resistance [get_property [lindex $library_pin 0] drive_resistance] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set slack [get_property [get_ports [$bterm getName]] slack_max] }
    }
    if {$slack ne "" && $slack ne "INF" && $slack < 1e20} { puts $file "[$net getName] $slack $resistance" }
}
close $file
