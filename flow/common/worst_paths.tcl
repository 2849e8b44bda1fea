# Worst setup and hold paths of a routed level in one mode at one corner, and its largest data edge
# Environment: LIBERTY (list), DATABASE, SDC, SPEF (sign-off's parasitics of the corner), REPORT, COUNT

source [file join [file dirname [info script]] timing_session.tcl]

# Interface of a path's end
# Ports are named by their interface and registers by the unit that holds them.
proc interface {pin} {
    set name [get_full_name $pin]
    foreach {pattern label} {
        link_* "router link" s_axis_* "pixel input" m_axis_* "pixel output" s_axil_* "AXI4-Lite" scan_* scan
        rst_n "core reset" cfg_rst_n "configuration reset" imem_* "program memory" dmem_* "data memory"
        mem_hold "program memory" rtr_* "router port" nbr_h_* "horizontal link" nbr_v_* "vertical link"
        ctl_* control sts_* status
    } {
        if {[string match $pattern $name]} { return "$label port" }
    }
    return [lindex [split $name "/."] 0]
}

set count $::env(COUNT)
set file [open $::env(REPORT) w]
foreach {check side} {setup max hold min} {
    puts $file "$check"
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        set start [get_property $end startpoint]
        set stop [get_property $end endpoint]
        puts $file [format "  %8.3f  %-22s %-22s %s -> %s" [get_property $end slack] \
            "[interface $start]" "[interface $stop]" [get_full_name $start] [get_full_name $stop]]
    }
}

# Largest edge on a data pin
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $file [format "largest data edge %.3f ns at %s" $worst $worst_pin]
close $file
