# Top global placement around the fixed partitions and memories

set build $::env(CANCELLER_BUILD)
set_thread_count $::env(THREADS)
read_db $build/3_pdn.odb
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
# Every switching port gets its own buffer next to the pin, except the AFE
# ports. Those run straight up to the partition pin above them, whose own port
# buffer serves, because the partition budget leaves the top only 30 ps there.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set afe_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match afe_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "lane_group"} { lappend afe_buffers [$inst getName] }
    }
}
if {[llength $afe_buffers] != [llength [get_ports afe_*]]} {
    error "found [llength $afe_buffers] AFE port buffers for [llength [get_ports afe_*]] ports"
}
remove_buffers {*}$afe_buffers

global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

write_db $build/4_global_place.odb
