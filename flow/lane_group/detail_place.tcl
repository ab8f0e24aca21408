# Detailed placement

source flow/common/libraries.tcl
source flow/lane_group/config.tcl

read_kit_liberty SS
read_db $build_dir/global.odb
set ::scan_enable_free 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_thread_count $threads

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog -remove_cells $tap_master $build_dir/placed.v
