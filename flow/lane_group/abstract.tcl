# Placement views of the partition for the top: an abstract LEF and an SS timing model
#
# The views rest on estimated wires and an ideal clock, so the top can floorplan
# and place against them, not close timing.

source flow/common/libraries.tcl
source flow/lane_group/config.tcl

read_kit_liberty SS
read_db $build_dir/placed.odb
read_sdc $build_dir/views/view.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
write_timing_model -library_name ${design}_ss $build_dir/views/${design}_ss.lib
