# Timing report of a layout stage, one mode

source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(FLOW_OUT)
set mode [file rootname [file tail $::env(FLOW_SDC)]]

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Report setup, hold and the worst paths
set report $out_dir/timing_$mode.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts "timing $mode: setup [format %.3f [sta::worst_slack_cmd max]] ns, hold [format %.3f [sta::worst_slack_cmd min]] ns, tns [format %.3f [sta::total_negative_slack_cmd max]] ns"
