# Tile pins by edge, after the data flow
# Memory, router, thread control and scan face the top's south band; the neighbor links face the tiles beside
# and above. Clock and reset sit at the inner corner (northeast), where the four tiles' clock pins meet.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

set south [port_names {imem_* mem_hold dmem_* rtr_* ctl_* sts_* scan_*}]
set east [port_names {nbr_h_*}]
set north [port_names {nbr_v_*}]
set corner [port_names {clk rst_n}]

set corner_start [expr {$width - 40.0}]
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region [format "top:0-%.2f" [expr {$corner_start - 10.0}]]
set_io_pin_constraint -pin_names $corner -region [format "top:%.2f-%.2f" $corner_start [expr {$width - 5.0}]]

puts "Pins: [llength $south] south, [llength $east] east, [llength $north] north, [llength $corner] at the northeast corner"
