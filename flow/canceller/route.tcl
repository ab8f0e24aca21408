# Top routing: global route with repair on its wires, then detailed route

set build $::env(CANCELLER_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $build/6_cts.odb
source flow/common/libraries.tcl

# Slow corner for setup, fast corner for hold
read_kit_corners {SS FF}
read_liberty -corner ss $::env(LANE_GROUP_TREE_LIB)
read_liberty -corner ff $::env(LANE_GROUP_FAST_LIB)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(CANCELLER_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {DFF* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
source_tool_settings top_repair

# Layers
# Signals use M2 to M7 and clocks M4 to M7. The partitions' abstracts
# obstruct M1 to M6, so every wire over a partition runs on M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
# Any overflow left stops the flow here.
global_route -congestion_report_file $reports/7_congestion.rpt

# Setup and hold on the global routes, at both corners
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental

# Detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [finish_route]

write_db $build/7_route.odb
write_def $build/7_route.def

# Routed timing, extracted
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source flow/common/reports.tcl
report_worst_slack -max > $reports/7_worst_slack.rpt
report_tns >> $reports/7_worst_slack.rpt
report_worst_slack -min >> $reports/7_worst_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/7_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt
set report [open $reports/7_summary.rpt w]
puts $report [slack_summary_text]
puts $report "router violations $violations"
puts $report [core_utilization_text]
puts $report "standard cells [llength [standard_cells]]"
puts $report [vt_share_text]
close $report
if {$violations > 0} { error "$violations routing violations remain" }
