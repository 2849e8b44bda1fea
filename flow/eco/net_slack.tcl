# Worst setup slack of every driven net of a routed database, for the ECO planner's choice of nets to tap
# Environment: LIBERTY (list), DATABASE, SPEF, SDC, REPORT

source [file join [file dirname [info script]] .. common timing_session.tcl]

set file [open $::env(REPORT) w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set slack ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set slack [get_property [get_ports [$bterm getName]] slack_max] }
    }
    if {$slack ne "" && $slack ne "INF" && $slack < 1e20} { puts $file "[$net getName] $slack" }
}
close $file
