# Top floorplan: die, partition row, capture memories and the monitor keep-out

set build $::env(CANCELLER_BUILD)
source flow/common/libraries.tcl
source_grade_settings canceller
read_kit_lef [list $::env(LANE_GROUP_LEF)]
read_kit_liberty SS [list $::env(LANE_GROUP_LIB)]

read_verilog $::env(CANCELLER_NETLIST)
link_design canceller
read_sdc $::env(CANCELLER_SDC)

# Partition outline, from its own abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "lane_group" ? $inst : [continue]} }]]
if {[llength $partitions] != 4} { error "expected four lane_group instances, found [llength $partitions]" }
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]

# Die and channels
# A partition pitch on a 0.432 um grid keeps the partitions' M5 pins on the
# top's tracks and their rows on the site grid (0.054 um sites, 0.048 um M5
# pitch). Channels stay under 12 um.
set channel_goal 11.7
set x_grid 0.432
set pitch [expr {floor(($partition_width + $channel_goal) / $x_grid) * $x_grid}]
if {[info exists fixed_pitch]} {
    lassign $fixed_partition_size fixed_width fixed_height
    if {abs($partition_width - $fixed_width) > 1e-6 || abs($partition_height - $fixed_height) > 1e-6} {
        error [format "partition %.3f x %.3f um, the grade keeps the released %.3f x %.3f um" \
            $partition_width $partition_height $fixed_width $fixed_height]
    }
    set pitch $fixed_pitch
}
set west_channel [expr {floor($channel_goal / $x_grid) * $x_grid}]
set south_channel [expr {floor($channel_goal / 0.54) * 0.54}]
set die_width [expr {2 * $west_channel + 3 * $pitch + $partition_width}]
set die_height [expr {floor($die_width / 2 / 0.27) * 0.27}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Partition row along the south edge, all R0, group g over its AFE slice
set index 0
foreach inst $partitions {
    set x [expr {$west_channel + $index * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $south_channel] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}
set row_top [expr {$south_channel + $partition_height}]
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um between, %.3f west and east, %.3f south" \
    $die_width $die_height $partition_width $partition_height [expr {$pitch - $partition_width}] $west_channel $south_channel]

# Process monitor keep-out
# 20 x 20 um plus a 2 um halo, centred on the channel between u_group0 and
# u_group1 and standing on the partition row. No cell, and no wire below M8.
set keepout_size 24.0
set keepout_center [expr {$west_channel + $partition_width + ($pitch - $partition_width) / 2}]
set keepout [list [expr {$keepout_center - $keepout_size / 2}] $row_top \
    [expr {$keepout_center + $keepout_size / 2}] [expr {$row_top + $keepout_size}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    create_obstruction -region $keepout -layer $layer
}
puts [format "keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# Vertical channels
# Rows between partitions are too short to hold a tap, so no cell goes there.
# The channels carry wires only.
for {set index 0} {$index <= 4} {incr index} {
    set east [expr {$west_channel + $index * $pitch}]
    set west [expr {$index == 0 ? 0.0 : $east - $pitch + $partition_width}]
    if {$index == 4} { set east $die_width }
    create_blockage -region [list $west $south_channel $east $row_top]
}

# Capture memories
# Against the north edge in the north-west, between the AHB pins and the
# keep-out, pins (west edge, M4) facing the fabric logic. Each has a 10 um
# lane on its pin side for the address and data wires and their hold buffers,
# and the east one stands 5 um clear of the keep-out.
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]} }]]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
set memory_lane 10.0
# The pins are on M4, so the memories stand on a 2.16 um grid, a whole number
# of rows (0.27 um) and of M4 tracks (0.048 um), as near the edge as it allows.
set memory_y [expr {floor(($die_height - $memory_height) / 2.16) * 2.16}]
set memory_x [expr {[lindex $keepout 0] - 5.0}]
foreach inst [lreverse $memories] {
    set memory_x [expr {floor(($memory_x - $memory_width) / $x_grid) * $x_grid}]
    place_macro -macro_name [$inst getName] -location [list $memory_x $memory_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "%s at %.3f %.3f" [$inst getName] $memory_x $memory_y]
    set memory_x [expr {$memory_x - $memory_lane}]
}

# Rows and taps
# Rows are split around the keep-out, because a placement blockage alone
# still takes taps. Row pieces under 14 um beside a macro get no tap, so they
# are cut away.
set box [lmap value $keepout { expr {round($value * $dbu)} }]
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= [lindex $box 1] || [$bounds yMin] >= [lindex $box 3]} continue
    if {[$bounds xMax] <= [lindex $box 0] || [$bounds xMin] >= [lindex $box 2]} continue
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {([lindex $box 0] - $origin_x) / $step}]
    set east_start [expr {$origin_x + (([lindex $box 2] - $origin_x + $step - 1) / $step) * $step}]
    set east_sites [expr {([$bounds xMax] - $east_start) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $step
    }
}
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2 -row_min_width 14
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2 -row_min_width 14

write_db $build/1_floorplan.odb
