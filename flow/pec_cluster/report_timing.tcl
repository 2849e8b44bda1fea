# Placed timing at one corner, with the macros' Liberty views
foreach liberty $::env(LIBERTY) { read_liberty $liberty }
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(RC)
estimate_parasitics -placement

set report $::env(REPORT)
report_worst_slack -max > $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 20 -format full -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay max -from [all_inputs] -format full -digits 3 >> $report
report_checks -path_delay max -to [all_outputs] -format full -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
