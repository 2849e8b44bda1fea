# Routed timing at one corner in one mode, from extracted wires
read_liberty $::env(LIBERTY)
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC)
source [file join [file dirname [info script]] parasitics.tcl]
read_extracted_parasitics $::env(EXTRACTION_RULES) [file rootname $::env(REPORT)].spef $::env(CAPACITANCE_SCALE)

# Slack
set report $::env(REPORT)
set file [open $report w]
puts $file "worst setup slack [format %.3f [sta::worst_slack -max]]"
puts $file "worst hold slack [format %.3f [sta::worst_slack -min]]"
puts $file "tns setup [format %.3f [sta::total_negative_slack -max]]"
puts $file "tns hold [format %.3f [sta::total_negative_slack -min]]"

# Insertion delay
# The mean arrival at the registers is what the port budgets count from, and what the cluster's tree must
# make up for at the tile's clock pin.
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts $file [format "clock insertion %s %s mean %.3f ns" $name $::env(CORNER) [mean_clock_arrival $name]]
}
close $file

report_clock_latency >> $report
report_checks -path_delay max -group_path_count 10 -format full -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full -fields {fanout cap slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
