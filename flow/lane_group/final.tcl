# Final database, DEF and netlist, then timing on extracted wires

source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/parasitics.tcl
source flow/lane_group/config.tcl

read_kit_corners $repair_corners
read_db $build_dir/filled.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_thread_count $threads

set final $build_dir/final
set reports $build_dir/reports
file mkdir $final $reports

# Outputs go out before extraction, which drops the router's patches
write_db $final/$design.odb
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $final/$design.v
write_def $final/$design.def

# Timing on the extracted wires, with the constraints read after them
read_routed_parasitics $final/$design.spef
read_sdc $flow_sdc
set summary [open $reports/final_summary.rpt w]
puts $summary [slack_summary_text]
puts $summary [core_utilization_text]
puts $summary [vt_share_text]
close $summary
puts [exec cat $reports/final_summary.rpt]
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/final_timing.rpt
report_clock_skew > $reports/final_clock.rpt
report_clock_latency >> $reports/final_clock.rpt
