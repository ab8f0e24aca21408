# Top global placement around the fixed partitions and memories

set build $::env(CANCELLER_BUILD)
set_thread_count $::env(THREADS)
read_db $build/4_stitched.odb
source flow/common/libraries.tcl
read_kit_liberty SS [list $::env(LANE_GROUP_LIB)]
set ::scan_enable_free 1
read_sdc $::env(CANCELLER_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Cells kept out
# Flops and clock gates come from synthesis and the scan swap only, and the
# weakest sizes stay out for pin access, as in synthesis.
set_dont_use {DFF* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Port buffers
# Every switching port gets its own buffer next to the pin, the AFE ports
# too: sign-off reads a partition as a block and counts none of its cells as
# the buffer of a top port. The repairs keep them.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

write_db $build/4_global_place.odb
