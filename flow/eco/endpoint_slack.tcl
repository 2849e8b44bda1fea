# Setup or hold slack at the data pins of the registers that an ECO plan rewires
# Environment: LIBERTY (list), DATABASE, SPEF, SDC, PLAN, CHECK (setup or hold), REPORT

source [file join [file dirname [info script]] .. common timing_session.tcl]
source $::env(PLAN)

set side [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
# The rewired pins, and the data pin of each spare flip-flop that the plan put to use
set pins [lmap endpoint $eco_endpoints { lrange $endpoint 0 1 }]
foreach gate $eco_gates {
    lassign $gate index kind inputs x y chosen
    if {$chosen ne ""} { lappend pins [list $chosen D] }
}
set file [open $::env(REPORT) w]
foreach endpoint $pins {
    lassign $endpoint name pin
    set path [find_timing_paths -to [get_pins "$name/$pin"] -path_delay $side]
    set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "unconstrained"}]
    puts $file [format "%s %s %s" $::env(CHECK) $slack [regsub -all {\\} $name ""]]
}
close $file
