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

# The AFE symbol ports have 30 ps between the outside budget and the
# partition's at SS. A BUFx6f drives a symbol into the port's 10 fF in about
# 25 ps, where the repairs had left a BUFx2 at 61 ps, so its size is held.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match afe_tx_symbol* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        replace_cell [$inst getName] BUFx6f_ASAP7_75t_R
        set_dont_touch [get_cells [$inst getName]]
    }
}

# AFE sample ports have 40 ps from the port to the partition pin at SS, and an
# RVT port buffer alone took 40. An SLVT buffer takes about 28, and still
# keeps the sample after the partition's mean clock at FF, so its size is held
# and no hold buffer goes on either side of it: the hold repair before the clock
# balance, on global routes, asked for one that the extracted top does not need.
foreach bterm [$block getBTerms] {
    if {![string match afe_rx_sample* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        replace_cell [$inst getName] BUFx4_ASAP7_75t_SL
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
    set_dont_touch [get_nets [[$bterm getNet] getName]]
}

global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# AFE port buffers under their pins
# The global placer left a few AFE port buffers north of the partition row,
# 180 um from both their port and their partition pin. Each goes to the
# middle of the south channel, straight above its port, and the legalizer
# takes it from there.
set channel_middle [expr {[[[$block findInst u_group0] getBBox] yMin] / 2}]
foreach bterm [$block getBTerms] {
    if {![string match afe_* [$bterm getName]]} continue
    set port_x [[$bterm getBBox] xCenter]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$port_x - $width / 2}] $channel_middle
    }
}

write_db $build/4_global_place.odb
