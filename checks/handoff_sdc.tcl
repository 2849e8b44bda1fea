# A hand-off SDC in a fresh timing session with the hand-off views
# Environment: LIBERTY, NETLIST, TOP, SPEF, SDC, and HOLD_FLOOR and CROSSING_HOLD_FLOOR where they are judged
set failures 0

proc step {label script} {
    global failures
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { append text "Error: $message\n" }
    set problems [lsearch -all -inline -regexp [split $text "\n"] {(?i)^\s*(\[?(warning|error))}]
    if {[llength $problems]} {
        incr failures [llength $problems]
        puts "FAIL $label: [llength $problems] warnings or errors"
        foreach line [lrange $problems 0 19] { puts "    $line" }
    } else {
        puts "ok   $label"
    }
    return $text
}

# Text of the SDC
# Plain SDC only, and a comment in the block above every exception
set file [open $::env(SDC)]
set lines [split [read $file] "\n"]
close $file
set commented 0
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
        set commented 0
    } elseif {[string index $line 0] eq "#"} {
        set commented 1
    } elseif {[regexp {^(source|set|proc|if|foreach)\s} $line word]} {
        incr failures
        puts "FAIL [file tail $::env(SDC)] line $number: '[lindex $word 0]' has no place in a hand-off SDC"
    } elseif {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_case_analysis|set_disable_timing|set_clock_groups)\s} $line -> command] && !$commented} {
        incr failures
        puts "FAIL [file tail $::env(SDC)] line $number: $command without a reason in a comment above it"
    }
}

# Session
step "read Liberty" { foreach liberty $::env(LIBERTY) { read_liberty $liberty } }
step "read netlist" {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
step "read SPEF" { read_spef $::env(SPEF) }
step "read [file tail $::env(SDC)]" { read_sdc $::env(SDC) }
step "propagate clocks" { set_propagated_clock [all_clocks] }
# Spare flip-flops have their clocks tied off until an ECO uses them, so they alone may be unclocked.
sta::redirect_string_begin
set failed [catch { check_setup -verbose } message]
set report [sta::redirect_string_end]
if {$failed} { append report "Error: $message\n" }
set lines [split $report "\n"]
set spares [lsearch -all -inline -regexp $lines {^\s+spare_g[0-9]+_\S+/CLK$}]
if {[llength $spares]} {
    set lines [lsearch -all -inline -not -regexp $lines {^\s+spare_g[0-9]+_\S+/CLK$}]
    set lines [lsearch -all -inline -not -regexp $lines "^Warning: There are [llength $spares] unclocked register/latch pins\\.$"]
    set report [join $lines "\n"]
}
set problems [lsearch -all -inline -regexp $lines {(?i)^\s*(\[?(warning|error))}]
if {[llength $problems]} {
    incr failures [llength $problems]
    puts "FAIL check_setup: [llength $problems] warnings or errors"
    foreach line [lrange $problems 0 19] { puts "    $line" }
} else {
    puts "ok   check_setup, [llength $spares] unclocked clock pins of spare flip-flops"
}
if {[string trim $report] ne "" && ![regexp -nocase {warning|error} $report]} {
    incr failures
    puts "FAIL check_setup is not clean:"
    foreach line [lrange [split [string trim $report] "\n"] 0 19] { puts "    $line" }
}
set report [step "timing" {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}]
puts [string trim $report]

# Hold floors, given at the fast corner
# HOLD_FLOOR holds the worst hold slack of the view, and CROSSING_HOLD_FLOOR each direction's worst hold
# between clk and cfg_clk, on which the chip's skew budget between the two clock pins rests.
if {[info exists ::env(HOLD_FLOOR)]} {
    set paths [find_timing_paths -path_delay min -sort_by_slack]
    if {![llength $paths]} {
        incr failures
        puts "FAIL hold floor: no hold path found"
    } else {
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < $::env(HOLD_FLOOR)} {
            incr failures
            puts [format "FAIL worst hold slack %.3f ns is below the floor of %.3f ns" $slack $::env(HOLD_FLOOR)]
        } else {
            puts [format "worst hold slack %.3f ns, floor %.3f ns" $slack $::env(HOLD_FLOOR)]
        }
    }
}

# Crossings between the two clocks, register to register
set crossing_floor [expr {[info exists ::env(CROSSING_HOLD_FLOOR)] ? $::env(CROSSING_HOLD_FLOOR) : ""}]
if {[llength [get_clocks -quiet cfg_clk]] && [llength [get_clocks -quiet clk]]} {
    foreach {from to} {clk cfg_clk cfg_clk clk} {
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
            if {![llength $paths]} {
                if {$side eq "min" && $crossing_floor ne ""} {
                    incr failures
                    puts "FAIL crossing $from to $to: no hold path found"
                }
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            puts [format "crossing %s to %s %s slack %.3f" $from $to $check $slack]
            if {$side eq "min" && $crossing_floor ne "" && $slack < $crossing_floor} {
                incr failures
                puts [format "FAIL crossing %s to %s hold slack %.3f ns is below the floor of %.3f ns" \
                    $from $to $slack $crossing_floor]
            }
        }
    }
} elseif {$crossing_floor ne ""} {
    incr failures
    puts "FAIL crossing floor given, but the view lacks clk or cfg_clk"
}

if {$failures} {
    puts "FAIL [file tail $::env(SDC)]: $failures problems"
    exit 1
}
puts "PASS [file tail $::env(SDC)]"
