# Global route, then setup and hold repair on the routed estimates

source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/lane_group/config.tcl

read_kit_corners $repair_corners
read_db $build_dir/cts.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use_cells

set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the routes, which are then updated where cells moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup {*}$setup_repair_options
hold_margin_on_samples
repair_timing -hold -hold_margin $hold_margin
read_sdc $flow_sdc
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
set summary [open $reports/global_route_summary.rpt w]
puts $summary [slack_summary_text]
puts $summary [core_utilization_text]
puts $summary [vt_share_text]
close $summary
puts [exec cat $reports/global_route_summary.rpt]
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/global_route_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/global_route_timing.rpt
report_clock_skew > $reports/global_route_clock.rpt

write_db $build_dir/groute.odb
