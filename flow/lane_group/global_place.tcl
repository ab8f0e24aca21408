# Global placement, timing-driven, and electrical repair

source flow/common/libraries.tcl
source flow/lane_group/config.tcl

read_kit_liberty SS
read_db $build_dir/stitched.odb
set ::scan_enable_free 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $place_seed

# A buffer at every switching port, so that the top sees one known cell at
# each pin whatever the repairs do inside
buffer_ports -inputs -outputs

# Slew, capacitance and fanout; this buffers the scan enable too
estimate_parasitics -placement
repair_design

# Setup against the ideal clock, ahead of the tree
repair_timing -setup
global_connect

write_db $build_dir/global.odb
write_def $build_dir/global.def
write_verilog -remove_cells $tap_master $build_dir/global.v
