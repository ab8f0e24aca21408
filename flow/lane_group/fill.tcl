# Filler cells in the gaps that the routed placement leaves

source flow/common/libraries.tcl
source flow/lane_group/config.tcl

read_db $build_dir/routed.odb

# Fillers only: a decap cell added after routing can break spacing to wires
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build_dir/filled.odb
