# Scan flop swap, after the floorplan so that the outline holds the swapped cells

source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/lane_group/config.tcl

read_db $build_dir/power.odb

swap_scan_flops $scan_enable_port $scan_exclude
global_connect

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
