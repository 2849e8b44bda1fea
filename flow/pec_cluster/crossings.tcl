# Signals between the cluster's floorplan regions, counted on the netlist
# Run in the router's shell: DATABASE=2_floorplan.odb [REPORT=file]. Each top-level net is put in the regions
# of the units and ports that it joins. The plan's Sizes and margins sizes the routes between the north arm and
# the rest from these counts. Neighbor links, which join two tiles across a channel, are left out. Clock nets are left out, since the clock tree routes them; the top's scan chains
# are stitched later, by location, and add a few nets.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Regions by instance and port name
set regions {
    north   {u_mem_nw/* u_mem_ne/* u_stream_in/* u_stream_out/* u_tile_nw u_tile_ne}
    router  {u_router/*}
    east    {u_mem_sw/* u_mem_se/*}
    south   {u_axil/* u_cfg_xfer/* u_rst_core/* u_rst_cfg/* u_tile_sw u_tile_se}
}
set port_regions {
    north   {s_axis_* m_axis_* link_in_*}
    east    {link_out_*}
    south   {clk cfg_clk rst_n cfg_rst_n s_axil_* scan_*}
}

proc region_of {name table} {
    foreach {region patterns} $table {
        foreach pattern $patterns { if {[string match $pattern $name]} { return $region } }
    }
    return ""
}

# Top-level glue cells join the region of their inputs' drivers, found by a few passes.
set cell_region [dict create]
foreach inst [$block getInsts] {
    set region [region_of [$inst getName] $regions]
    if {$region ne ""} { dict set cell_region [$inst getName] $region }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [$block getInsts] {
        if {[dict exists $cell_region [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [dict exists $cell_region [[$driver getInst] getName]]} {
                    dict set cell_region [$inst getName] [dict get $cell_region [[$driver getInst] getName]]
                }
            }
        }
    }
}

set counts [dict create]
set unplaced 0
set neighbor_links 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$net getName]
    if {$name in {clk cfg_clk}} continue
    set joined {}
    set tiles_only [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "pec_tile"} { set tiles_only 0 }
    }
    if {$tiles_only} { incr neighbor_links; continue }
    foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        if {[dict exists $cell_region $inst]} {
            lappend joined [dict get $cell_region $inst]
        } else {
            incr unplaced
        }
    }
    foreach bterm [$net getBTerms] {
        set bus [regsub {\[.*} [$bterm getName] ""]
        set region [region_of $bus $port_regions]
        if {$region ne ""} { lappend joined $region }
    }
    set joined [lsort -unique $joined]
    if {[llength $joined] < 2} continue
    dict incr counts [join $joined +]
}

set lines [list "Signals between regions (nets), from $::env(DATABASE)"]
foreach key [lsort [dict keys $counts]] { lappend lines [format "%-28s %5d" $key [dict get $counts $key]] }
set north_router 0
set north_rest 0
dict for {key count} $counts {
    set joined [split $key +]
    if {"north" ni $joined} continue
    if {$joined eq {north router}} { incr north_router $count } else { incr north_rest $count }
}
lappend lines [format "%-28s %5d" "north to the router only" $north_router]
lappend lines [format "%-28s %5d" "north to the other regions" $north_rest]
lappend lines "neighbor links between tiles, left out: $neighbor_links"
lappend lines "cell pins outside every region: $unplaced"
puts [join $lines \n]
if {[info exists ::env(REPORT)]} {
    set stream [open $::env(REPORT) w]
    puts $stream [join $lines \n]
    close $stream
}
