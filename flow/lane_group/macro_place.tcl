# Macro placement and well taps

source flow/common/libraries.tcl
source flow/lane_group/config.tcl

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]

# Window memories, flush with the east core edge from the north edge down
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}
if {[dict size $macros] != 2} { error "macro_place: expected two memories, found [dict size $macros]" }

# The memory pins are M4 stubs on the west edge, reached along M4 tracks, so
# each memory is moved down to the first height that puts its pins on them.
set pin_layer [[ord::get_db_tech] findLayer M4]
set track_grid [$block findTrackGrid $pin_layer]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_pitch

proc pin_center_y {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            set box [lindex [$mpin getGeometry] 0]
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    error "macro_place: [$master getName] has no signal pin"
}

set top [$core yMax]
foreach name [lsort [dict keys $macros]] {
    set macro [dict get $macros $name]
    set master [$macro getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set pin_y [pin_center_y $master]
    set y_dbu [expr {$top - [$master getHeight]}]
    set y_dbu [expr {$track_origin + (($y_dbu + $pin_y - $track_origin) / $track_pitch) * $track_pitch - $pin_y}]
    set x [expr {[ord::dbu_to_microns [$core xMax]] - $width}]
    set y [ord::dbu_to_microns $y_dbu]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $macro_orientation -exact
    $macro setPlacementStatus FIRM
    puts [format "macro %s at (%.3f, %.3f) %s" [$macro getName] $x $y $macro_orientation]
    set top [expr {$y_dbu - [ord::microns_to_dbu $macro_gap]}]
}

# Pin strip kept clear of M5 and V4
# The memory's M4 supply bars start 24 nm east of its pins, in line with
# them, so a via dropped onto a pin from M5 shorts or crowds a bar. Blocking
# V4 and M5 over the strip makes the router enter every pin along M4 from
# the west.
set tech [ord::get_db_tech]
set strip [ord::microns_to_dbu $pin_strip_width]
foreach macro [dict values $macros] {
    set box [$macro getBBox]
    foreach layer {V4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    }
}

# Taps; rows are cut around the memories with a halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/macros.odb
