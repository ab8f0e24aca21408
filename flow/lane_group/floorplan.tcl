# Floorplan: outline, rows, tracks and layers

source flow/common/libraries.tcl
source flow/lane_group/config.tcl

read_kit_lef
read_kit_liberty SS
read_verilog $netlist
link_design $design

# Buffers that synthesis chose before the cells had places
remove_buffers

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_space
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Outline as built
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
puts [format "floorplan: die %.3f x %.3f um (1:%.3f), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_height / $die_width}] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

write_db $build_dir/floorplan.odb
