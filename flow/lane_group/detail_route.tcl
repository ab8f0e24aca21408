# Detailed route

source flow/common/libraries.tcl
source flow/lane_group/config.tcl

read_kit_liberty SS
read_db $build_dir/antenna.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_thread_count $threads

set reports $build_dir/reports
file mkdir $reports

# A route that has not converged within the time limit stops with its
# violations left, and the report shows them.
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_time_limit $route_time_limit -verbose 1

write_db $build_dir/routed.odb
