# A hand-off SDC in a fresh timing session with the hand-off views
# Environment: LIBERTY, NETLIST, TOP, SPEF, SDC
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

# Crossings between the two clocks, register to register, reported for the integration notes
if {[llength [get_clocks -quiet cfg_clk]] && [llength [get_clocks -quiet clk]]} {
    foreach {from to} {clk cfg_clk cfg_clk clk} {
        foreach side {max min} {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
            if {[llength $paths]} {
                puts [format "crossing %s to %s %s slack %.3f" $from $to [expr {$side eq "max" ? "setup" : "hold"}] \
                    [get_property [lindex $paths 0] slack]]
            }
        }
    }
}

if {$failures} {
    puts "FAIL [file tail $::env(SDC)]: $failures problems"
    exit 1
}
puts "PASS [file tail $::env(SDC)]"
