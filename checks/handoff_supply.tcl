# A hand-off netlist with supply ports against the block's abstract, the cells' LEF and the netlist without them
# Environment: NETLIST (with supplies), SIGNAL_NETLIST, TOP, ABSTRACT (the block's own LEF), LEFS (every master)
set failures 0

proc fail {message} {
    global failures
    incr failures
    if {$failures <= 20} { puts "FAIL $message" }
}

proc unescape {name} {
    return [string trimleft [string trim $name] "\\"]
}

# Supply and signal pins of every macro in some LEF files
proc read_pins {files} {
    set pins {}
    foreach path $files {
        set file [open $path]
        set macro ""
        set pin ""
        while {[gets $file line] >= 0} {
            set words [regexp -all -inline {[^\s;]+} $line]
            switch -- [lindex $words 0] {
                MACRO { set macro [lindex $words 1]; dict set pins $macro {} }
                PIN { set pin [lindex $words 1]; dict set pins $macro $pin SIGNAL }
                USE { if {$pin ne ""} { dict set pins $macro $pin [lindex $words 1] } }
                END { if {[lindex $words 1] eq $pin} { set pin "" } }
            }
        }
        close $file
    }
    return $pins
}

# Ports, instances and assignments of one module of a flat netlist
proc read_netlist {path top} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "module $top (" $text]
    if {$start < 0} { error "$path has no module $top" }
    set end [string first "endmodule" $text $start]
    set statements [lrange [split [string range $text $start $end-1] ";"] 1 end]

    set ports {}
    set instances {}
    set assignments {}
    foreach statement $statements {
        set statement [string trim $statement]
        if {$statement eq "" || [string match "wire *" $statement]} continue
        if {[regexp {^(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+)$} $statement -> direction name]} {
            dict set ports [unescape $name] $direction
        } elseif {[string match "assign *" $statement]} {
            lappend assignments [regsub -all {\s+} $statement " "]
        } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            set connections {}
            foreach {match pin net} [regexp -all -inline {\.(\\\S+\s|\w+)\s*\(([^()]*)\)} $body] {
                dict set connections [unescape $pin] [regsub -all {\s+} [string trim $net] " "]
            }
            dict set instances [unescape $name] [list $master $connections]
        } else {
            error "$path: a statement that is no port, wire, assignment or instance: [string range $statement 0 80]"
        }
    }
    return [list $ports $instances [lsort $assignments]]
}

set top $::env(TOP)
set masters [read_pins $::env(LEFS)]
set block [dict get [read_pins $::env(ABSTRACT)] $top]
lassign [read_netlist $::env(NETLIST) $top] ports instances assignments
lassign [read_netlist $::env(SIGNAL_NETLIST) $top] signal_ports signal_instances signal_assignments
set name [file tail $::env(NETLIST)]

# Supply ports as in the abstract
set rails {POWER {} GROUND {}}
dict for {pin use} $block {
    if {$use ni {POWER GROUND}} continue
    if {![dict exists $ports $pin]} {
        fail "$name: no port $pin, which the abstract has as a $use pin"
    } elseif {[dict get $ports $pin] ne "inout"} {
        fail "$name: port $pin is an [dict get $ports $pin], not an inout"
    } else {
        dict lappend rails $use $pin
    }
}
dict for {port direction} $ports {
    if {![dict exists $signal_ports $port] && ![dict exists $block $port]} {
        fail "$name: port $port is in neither the abstract nor the netlist without supplies"
    }
}
dict for {port direction} $signal_ports {
    if {![dict exists $ports $port]} { fail "$name: port $port of the netlist without supplies is missing" }
}
foreach use {POWER GROUND} {
    if {![llength [dict get $rails $use]]} { fail "$name: no $use port" }
}

# Supply pins of every instance
set counts {}
set supplies 0
dict for {instance entry} $instances {
    lassign $entry master connections
    if {![dict exists $masters $master]} {
        fail "$name: no LEF for $master, the master of $instance"
        continue
    }
    set kind [expr {[string match sg13g2_* $master] ? "cells" : [string match RM_IHPSG13_* $master] ? "SRAMs" : "blocks"}]
    dict incr counts $kind
    set signal 0
    dict for {pin use} [dict get $masters $master] {
        if {$use ni {POWER GROUND}} {
            set signal 1
            continue
        }
        if {![dict exists $connections $pin]} {
            fail "$name: $instance ($master) leaves its $use pin $pin unconnected"
        } elseif {[dict get $connections $pin] ni [dict get $rails $use]} {
            fail "$name: $instance ($master) has its $use pin $pin on [dict get $connections $pin], which is no $use port"
        } else {
            incr supplies
        }
    }

    # The same instance without supplies
    if {![dict exists $signal_instances $instance]} {
        if {$signal} { fail "$name: $instance ($master) is missing from the netlist without supplies" }
        continue
    }
    lassign [dict get $signal_instances $instance] signal_master signal_connections
    if {$signal_master ne $master} { fail "$name: $instance is a $master here and a $signal_master without supplies" }
    dict for {pin net} $signal_connections {
        if {![dict exists $connections $pin] || [dict get $connections $pin] ne $net} {
            fail "$name: $instance pin $pin differs from the netlist without supplies"
        }
    }
    dict for {pin net} $connections {
        if {![dict exists $signal_connections $pin] && ![dict exists [dict get $masters $master] $pin]} {
            fail "$name: $instance ($master) has a pin $pin that neither its LEF nor the netlist without supplies has"
        }
    }
}
dict for {instance entry} $signal_instances {
    if {![dict exists $instances $instance]} { fail "$name: $instance of the netlist without supplies is missing" }
}
if {$assignments ne $signal_assignments} { fail "$name: its assignments differ from the netlist without supplies" }

set summary [join [lmap {kind count} $counts { string cat $count " " $kind }] ", "]
puts "$name: [dict size $instances] instances ($summary), $supplies supply pins connected, supply ports\
    [join [concat {*}[dict values $rails]] { and }]"
if {$failures} {
    puts "FAIL $name: $failures faults"
    exit 1
}
puts "PASS $name"
