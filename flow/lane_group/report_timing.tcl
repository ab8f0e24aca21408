# Timing at placement: SS, 5% OCV, 30 ps setup uncertainty, ideal clock

source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/lane_group/config.tcl

load_stage $build_dir/placed.odb $flow_sdc
set_thread_count $threads
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports

set summary [open $reports/summary.rpt w]
puts $summary [slack_summary_text]
puts $summary [core_utilization_text]
puts $summary [vt_share_text]
close $summary
report_checks -path_delay max -group_path_count 40 -format end > $reports/endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/timing.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $reports/timing.rpt

puts [exec cat $reports/summary.rpt]
