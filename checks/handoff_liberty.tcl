# The cluster's Liberty model against the routed cluster with its parasitics, at one corner and mode
# Environment: ROLE, MODE, SDC, NETLIST, TABLE, TOLERANCE, and LIBERTY and SPEF (ROLE=layout) or MODEL (ROLE=model).
# The layout session writes its figures to TABLE, and the model session compares its own with them. Both
# have zero port delays, no uncertainty and the same slews and loads, so that each figure is what one of
# the model's arcs should hold.

# Pins of every interface, and the clock that the model relates them to
set interfaces(func) {
    link       clk     {link_in_valid link_in_data[0] link_in_data[35] link_out_ready}
                       {link_out_valid link_out_data[0] link_out_data[35] link_in_ready}
    stream_in  clk     {s_axis_tvalid s_axis_tdata[0] s_axis_tdata[31] s_axis_tlast s_axis_tuser} {s_axis_tready}
    stream_out clk     {m_axis_tready} {m_axis_tvalid m_axis_tdata[0] m_axis_tdata[31] m_axis_tlast}
    axi_lite   cfg_clk {s_axil_awvalid s_axil_awaddr[2] s_axil_wdata[0] s_axil_wstrb[3] s_axil_rready}
                       {s_axil_awready s_axil_wready s_axil_bvalid s_axil_rdata[0] s_axil_rdata[31] s_axil_rvalid}
    scan       clk     {scan_in[0] scan_in[15] scan_in[21]} {scan_out[0] scan_out[16] scan_out[21]}
    scan_cfg   cfg_clk {scan_in[16]} {}
}

# In shift every chain is compared at both ends. Chains 4i to 4i+3 run through tile i, and scan_en is compared
# against each clock. The top's chains are stitched by place, so which of them start on cfg_clk changes with
# the layout: their inputs are timed against both clocks, and each must have its arcs on exactly the clock
# whose register it reaches, in the layout and in the model alike.
set interfaces(shift) {
    tile_sw    clk     {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
    tile_se    clk     {scan_in[4] scan_in[5] scan_in[6] scan_in[7]} {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    tile_nw    clk     {scan_in[8] scan_in[9] scan_in[10] scan_in[11]} {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
    tile_ne    clk     {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
                       {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
    top        clk     {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}
                       {scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}
    top_cfg    cfg_clk {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]} {}
    enable     clk     {scan_en} {}
    enable     cfg_clk {scan_en} {}
}
set either {top top_cfg}
set mode $::env(MODE)
set slew 0.1
set load 0.02
set tolerance $::env(TOLERANCE)

# Design
if {$::env(ROLE) eq "layout"} {
    foreach liberty $::env(LIBERTY) { read_liberty $liberty }
    read_verilog $::env(NETLIST)
    link_design pec_cluster
    read_spef $::env(SPEF)
} else {
    # The model stands alone in a wrapper with the netlist's ports.
    read_liberty $::env(MODEL)
    set file [open $::env(NETLIST)]
    set header ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s} $line]} { append header $line "\n" }
        if {[regexp {^\s*wire\s} $line]} break
    }
    close $file
    set names [lmap {match name} [regexp -all -inline {\s(\w+);} $header] { set name }]
    set connections [join [lmap name $names { string cat ".$name" "($name)" }] ", "]
    set wrapper [file rootname $::env(TABLE)]_wrapper.v
    set file [open $wrapper w]
    puts $file "module model_wrapper ([join $names {, }]);\n$header  pec_cluster model ($connections);\nendmodule"
    close $file
    read_verilog $wrapper
    link_design model_wrapper
}

# Constraints
# The model's setup and hold arcs hold the derated paths inside, and its delay arcs take the derates in the
# session, as the chip will time it, so both sessions get the derates of the hand-off SDC.
set file [open $::env(SDC)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^create_clock\s} $line]} { eval $line }
    if {[regexp {^set_timing_derate\s} $line]} { eval $line }
}
close $file
set_propagated_clock [all_clocks]

# In shift, scan_en stays free in both sessions, as it was when the model was written, so that its arcs
# are compared too.
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
foreach {name clock inputs outputs} $interfaces($mode) {
    if {[llength $inputs]} { set_input_delay -add_delay -clock $clock 0 [get_ports $inputs] }
    if {[llength $outputs]} { set_output_delay -add_delay -clock $clock 0 [get_ports $outputs] }
}

proc slack {side args} {
    set paths [find_timing_paths {*}$args -path_delay $side]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

# Setup and hold at inputs, clock to output at outputs, in ns
# An input is timed into the registers of its own clock.
set figures {}
foreach {name clock inputs outputs} $interfaces($mode) {
    set period [get_property [get_clocks $clock] period]
    foreach pin $inputs {
        set setup [slack max -from [get_ports $pin] -to [get_clocks $clock]]
        set hold [slack min -from [get_ports $pin] -to [get_clocks $clock]]
        dict set figures [list $name $pin $clock setup] [expr {$setup eq "" ? "none" : $period - $setup}]
        dict set figures [list $name $pin $clock hold] [expr {$hold eq "" ? "none" : -$hold}]
    }
    foreach pin $outputs {
        set late [slack max -to [get_ports $pin]]
        set early [slack min -to [get_ports $pin]]
        dict set figures [list $name $pin $clock clock_to_output_max] [expr {$late eq "" ? "none" : $period - $late}]
        dict set figures [list $name $pin $clock clock_to_output_min] [expr {$early eq "" ? "none" : $early}]
    }
}

if {$::env(ROLE) eq "layout"} {
    foreach {name clock inputs outputs} $interfaces($mode) {
        if {$name ni $either} continue
        foreach pin $inputs {
            set timed 0
            dict for {key value} $figures {
                if {[lindex $key 0] in $either && [lindex $key 1] eq $pin && $value ne "none"} { set timed 1 }
            }
            if {!$timed} {
                puts "FAIL $pin reaches no register of either clock"
                exit 1
            }
        }
    }
    set file [open $::env(TABLE) w]
    dict for {key value} $figures { puts $file [list {*}$key $value] }
    close $file
    puts "wrote [dict size $figures] figures of the routed cluster to $::env(TABLE)"
    exit 0
}

# Comparison
set file [open $::env(TABLE)]
set layout {}
foreach line [split [read -nonewline $file] "\n"] { dict set layout [lrange $line 0 3] [lindex $line 4] }
close $file

set failures 0
set worst 0.0
set worst_by_interface {}
puts [format "%-18s %-8s %-20s %9s %9s %9s" pin clock check layout model difference]
dict for {key value} $layout {
    lassign $key name pin clock check
    set model [dict get $figures $key]
    if {$name in $either && $value eq "none" && $model eq "none"} continue
    if {$value eq "none" || $model eq "none"} {
        puts [format "%-18s %-8s %-20s %9s %9s   FAIL, an arc is missing" $pin $clock $check $value $model]
        incr failures
        continue
    }
    set difference [expr {$model - $value}]
    set worst [expr {max($worst, abs($difference))}]
    if {![dict exists $worst_by_interface $name]} { dict set worst_by_interface $name 0.0 }
    dict set worst_by_interface $name [expr {max([dict get $worst_by_interface $name], abs($difference))}]
    set verdict [expr {abs($difference) > $tolerance ? "FAIL" : ""}]
    if {$verdict ne ""} { incr failures }
    puts [format "%-18s %-8s %-20s %9.3f %9.3f %9.3f %s" $pin $clock $check $value $model $difference $verdict]
}
dict for {name difference} $worst_by_interface { puts [format "largest difference on %s %.3f ns" $name $difference] }
puts [format "largest difference %.3f ns, tolerance %.3f ns" $worst $tolerance]
if {$failures} {
    puts "FAIL [file tail $::env(MODEL)]: $failures figures beyond the tolerance"
    exit 1
}
puts "PASS [file tail $::env(MODEL)]"
