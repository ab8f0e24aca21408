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

set top [ord::dbu_to_microns [$core yMax]]
foreach name [lsort [dict keys $macros]] {
    set macro [dict get $macros $name]
    set master [$macro getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set x [expr {[ord::dbu_to_microns [$core xMax]] - $width}]
    set y [expr {$top - $height}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $macro_orientation -exact
    $macro setPlacementStatus FIRM
    puts [format "macro %s at (%.3f, %.3f) %s" [$macro getName] $x $y $macro_orientation]
    set top [expr {$y - $macro_gap}]
}

# Taps; rows are cut around the memories with a halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/macros.odb
