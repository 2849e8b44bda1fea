# Bad copies of hand-off views for the hand-off checks
# Environment: FAULT, IN, OUT, and PIN for liberty_arc. FAULT is one of
#   sdc_port        a constraint on a port that the cluster does not have
#   sdc_source      the sign-off helper sourced again
#   sdc_hold        0.2 ns more hold uncertainty on clk
#   sdc_crossing    0.3 ns of hold uncertainty between clk and cfg_clk, each way
#   liberty_arc     0.1 ns more on every entry of PIN's setup arc, rising and falling
#   lef_pin         link_in_valid moved onto the west edge
#   lef_topmetal2   a TopMetal2 obstruction
#   lef_notch       a Metal3 obstruction inside the notch
#   lef_overlap     the OVERLAP polygon left out
#   supply_port     the VSS port taken off a netlist with supplies
#   supply_pin      the VDD pin of tile u_tile_se left unconnected

set file [open $::env(IN)]
set text [read $file]
close $file
set lines [split $text "\n"]

proc find {lines pattern {start 0}} {
    for {set index $start} {$index < [llength $lines]} {incr index} {
        if {[regexp -- $pattern [lindex $lines $index]]} { return $index }
    }
    puts "no line matches $pattern"
    exit 1
}

switch $::env(FAULT) {
    sdc_port {
        lappend lines "set_input_delay -clock clk -max 4.0 \[get_ports link_in_spare\]"
    }
    sdc_source {
        set lines [linsert $lines 2 "source /opt/signoff/sdc.tcl"]
    }
    sdc_hold {
        lappend lines "set_clock_uncertainty -hold 0.250 \[get_clocks clk\]"
    }
    sdc_crossing {
        lappend lines "set_clock_uncertainty -hold 0.300 -from \[get_clocks clk\] -to \[get_clocks cfg_clk\]"
        lappend lines "set_clock_uncertainty -hold 0.300 -from \[get_clocks cfg_clk\] -to \[get_clocks clk\]"
    }
    liberty_arc {
        set at [find $lines [string map {[ \\[ ] \\]} "pin\\(\"$::env(PIN)\"\\)"]]
        set at [find $lines {timing_type : setup_rising} $at]
        foreach table {rise_constraint fall_constraint} {
            set at [find $lines $table $at]
            set end [find $lines {^\s*\}} $at]
            for {set index [expr {$at + 1}]} {$index < $end} {incr index} {
                set line [lindex $lines $index]
                set first [string first "\"" $line]
                set last [string last "\"" $line]
                set values [split [string range $line $first+1 $last-1] ","]
                set spoiled [join [lmap value $values { format %.5f [expr {$value + 0.1}] }] ","]
                lset lines $index [string replace $line $first+1 $last-1 $spoiled]
            }
            set at $end
        }
    }
    lef_pin {
        set at [find $lines {^\s*PIN link_in_valid$}]
        set at [find $lines {^\s*RECT } $at]
        lset lines $at "        RECT  0 1000 1 1000.28 ;"
    }
    lef_topmetal2 {
        set at [find $lines {^\s*OBS$}]
        set lines [linsert $lines $at+1 "    LAYER TopMetal2 ;" "      RECT  100 100 110 300 ;"]
    }
    lef_notch {
        set at [find $lines {^\s*OBS$}]
        set lines [linsert $lines $at+1 "    LAYER Metal3 ;" "      RECT  1600 1600 1700 1700 ;"]
    }
    lef_overlap {
        set at [find $lines {^\s*LAYER OVERLAP ;}]
        set lines [lreplace $lines $at $at+1]
    }
    supply_port {
        foreach pattern {{^\s*inout VSS;$} {^\s*VSS,$}} {
            set at [find $lines $pattern]
            set lines [lreplace $lines $at $at]
        }
    }
    supply_pin {
        set at [find $lines {^\s*pec_tile u_tile_se }]
        set at [find $lines {^\s*\.VDD\(VDD\),$} $at]
        set lines [lreplace $lines $at $at]
    }
    default {
        puts "unknown fault $::env(FAULT)"
        exit 1
    }
}

set file [open $::env(OUT) w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "wrote $::env(OUT) with fault $::env(FAULT)"
