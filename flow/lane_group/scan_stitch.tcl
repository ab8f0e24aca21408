# Scan chains stitched by location after a first, wire-length-driven global placement

source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/lane_group/config.tcl

read_kit_liberty SS
read_db $build_dir/scan.odb
set ::scan_enable_free 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_thread_count $threads

global_placement -density $place_density -random_seed $place_seed
stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $scan_exclude

write_db $build_dir/stitched.odb
