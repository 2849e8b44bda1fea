# Clock arrival at the spare flip-flops that an ECO plan put to use, against the other registers of their clock
# Environment: LIBERTY (list), DATABASE, SPEF, SDC, PLAN, CLOCK, CORNER, REPORT

source [file join [file dirname [info script]] .. common timing_session.tcl]
source $::env(PLAN)
set clock $::env(CLOCK)

# Midway between early and late, as sign-off's mean arrival counts it
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { error "flop clock: no rising arrival of $clock at [get_full_name $pin]" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "flop clock: arrival at [get_full_name $pin] not read"
    }
    expr {($early + $late) / 2}
}

set used {}
foreach gate $eco_gates {
    lassign $gate index kind inputs x y chosen
    if {$chosen ne ""} { lappend used $chosen }
}
if {![llength $used]} { error "flop clock: the plan puts no spare flip-flop to use" }

# The clock's other registers, spares left out
set arrivals {}
foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[string match spare_g* $name]} continue
    lappend arrivals [rising_arrival $pin $clock]
}
if {![llength $arrivals]} { error "flop clock: no register on $clock" }
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set file [open $::env(REPORT) w]
puts $file [format "%s at %s: %d registers, arrival %.4f to %.4f ns, mean %.4f ns" $clock $::env(CORNER) \
    [llength $arrivals] $earliest $latest $mean]
foreach name $used {
    set arrival [rising_arrival [get_pins $name/CLK] $clock]
    puts $file [format "%s/CLK at %s: arrival %.4f ns, %+.4f ns from the mean, %+.4f from the earliest, %+.4f from the latest" \
        $name $::env(CORNER) $arrival [expr {$arrival - $mean}] [expr {$arrival - $earliest}] [expr {$arrival - $latest}]]
}
close $file
