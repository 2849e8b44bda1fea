# Hand-off constraints of one mode at one corner, with the port budgets resolved on the routed layout
foreach liberty $::env(LIBERTY) { read_liberty $liberty }
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Mean clock arrival
# The project's constraints are read as sign-off reads them, behind the built tree. The SPEF is read again
# after them, because a load that an SDC sets after the parasitics is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set mean {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    dict set mean $name [mean_clock_arrival $name]
}

proc number {value} {
    set text [format %.3f $value]
    regsub {0+$} $text "" text
    regsub {\.$} $text ".0" text
    if {$text eq "-0.0"} { set text 0.0 }
    return $text
}

# Text of a command with every variable and expression replaced by what it stands for
proc resolve {text} {
    global values objects arrivals
    while {[regexp -indices {\{\*\}\$(\w+)} $text span name]} {
        set name [string range $text {*}$name]
        if {![dict exists $arrivals $name]} { error "{*}\$$name is not a clock arrival" }
        set text [string replace $text {*}$span "-clock [dict get $arrivals $name]"]
    }
    while {[regexp -indices {\$(\w+)} $text span name]} {
        set name [string range $text {*}$name]
        if {[dict exists $values $name]} {
            set replacement [dict get $values $name]
        } elseif {[dict exists $objects $name]} {
            set replacement [dict get $objects $name]
        } else {
            error "\$$name has no value that a plain SDC can hold"
        }
        set text [string replace $text {*}$span $replacement]
    }
    while {[regexp -indices {\[expr \{([^\}\[]*)\}\]} $text span body]} {
        set text [string replace $text {*}$span [number [expr [string range $text {*}$body]]]]
    }
    return [regsub -all {\s+} $text " "]
}

# A budget counted from the mean arrival takes that arrival into its value. An input delay grows by it, and
# an output delay shrinks by it, since the edge that the budget counts back from comes that much later.
proc shift_budget {text clock} {
    global mean
    set sign [expr {[string match set_input_delay* $text] ? 1 : -1}]
    set latency [dict get $mean $clock]
    if {![regexp -indices {(?:-max|-min) (-?[0-9.]+)} $text -> value]
        && ![regexp -indices {\-clock \S+ (-?[0-9.]+)} $text -> value]} {
        error "no delay value in: $text"
    }
    set delay [string range $text {*}$value]
    set text [string replace $text {*}$value [number [expr {$delay + $sign * $latency}]]]
    return [string map [list "-clock $clock " "-clock $clock -network_latency_included "] $text]
}

set file [open $::env(SDC)]
set lines [split [read -nonewline $file] "\n"]
close $file

set values {}
set objects {}
set arrivals {}
set out {}
set command ""
foreach line $lines {
    if {$command eq ""} {
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            lappend out $line
            continue
        }
    }
    append command $line "\n"
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    set word [lindex [regexp -inline {^\S+} $text] 0]

    # Tcl of the constraints file itself
    # Only the sign-off helper may be sourced, since anything else would be lost here.
    if {$word eq "source"} {
        if {![regexp {^source\s+\S*/signoff/sdc\.tcl$} $text]} { error "can't resolve: $text" }
        set measured {}
        dict for {clock latency} $mean { lappend measured "[number $latency] ns for $clock" }
        lappend out "# Resolved at the $::env(CORNER) corner, where the mean arrival is [join $measured { and }]."
        lappend out "# Each budget below includes it, and is marked -network_latency_included so that no tool adds a"
        lappend out "# latency to it again."
        continue
    }
    if {$word eq "set"} {
        regexp {^set\s+(\w+)\s+(.*)$} $text -> name value
        set value [string trim $value]
        if {[regexp {^\[at_mean_arrival (\w+)\]$} $value -> clock]} {
            dict set arrivals $name $clock
        } elseif {[regexp {^\[(get_|all_)} $value]} {
            dict set objects $name [resolve $value]
        } else {
            dict set values $name [number [expr [resolve $value]]]
        }
        continue
    }

    # Constraints
    set clock ""
    if {[regexp {\{\*\}\$(\w+)} $text -> name] && [dict exists $arrivals $name]} {
        set clock [dict get $arrivals $name]
    }
    set text [resolve $text]
    if {$clock ne ""} { set text [shift_budget $text $clock] }
    if {$word eq "create_clock" && ![string match "*-waveform*" $text]} {
        regexp {\-period (\S+)} $text -> period
        set text [string map [list "-period $period" "-period $period -waveform {0.0 [number [expr {$period / 2.0}]]}"] $text]
    }
    if {[regexp {\$|\[expr|\[at_mean} $text]} { error "left unresolved: $text" }
    lappend out $text
}

set file [open $::env(OUT) w]
puts $file [lindex $out 0]
puts $file "# Hand-off copy of [join [lrange [file split $::env(SDC)] end-2 end] /] for the $::env(CORNER) corner"
puts $file [join [lrange $out 1 end] "\n"]
close $file
puts "wrote $::env(OUT)"
