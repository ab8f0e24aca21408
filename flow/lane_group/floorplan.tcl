# Floorplan: outline, rows, tracks and layers

source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/lane_group/config.tcl

read_kit_lef
read_kit_liberty SS
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Area to place, from the netlist as synthesized
# Every flop that joins a chain is counted as its scan twin.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set scan_growth 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} continue
    if {[scan_excluded [$inst getName] $scan_exclude]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr scan_flops
}

# Core as derived for the first full-size netlist (config.tcl), so the
# utilization at it is a measured figure. An end cap stands at each row end
# and a tap every two tap distances, offset by one distance on alternate rows.
foreach library [$db getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set margin [lindex $core_space 0]
set tap_area [master_area [$db findMaster $tap_master]]
set core_sites $fixed_core_sites
set core_rows $fixed_core_rows
set tap_count [expr {$core_rows * (2 + int(floor($core_sites * $site_width / (2.0 * $tap_distance))))}]
set needed [expr {$cell_area + $scan_growth + $macro_area + $tap_count * $tap_area}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
file mkdir $build_dir/reports
set outline_report [open $build_dir/reports/outline.rpt w]
puts $outline_report [format "cells as synthesized  %6d  %9.1f um2" $cell_count $cell_area]
puts $outline_report [format "scan swap growth      %6d  %9.1f um2" $scan_flops $scan_growth]
puts $outline_report [format "memories                     %9.1f um2" $macro_area]
puts $outline_report [format "taps, estimate        %6d  %9.1f um2" $tap_count [expr {$tap_count * $tap_area}]]
puts $outline_report [format "total                        %9.1f um2" $needed]
puts $outline_report [format "core fixed, utilization   %6.1f%%" [expr {100.0 * $needed / ($core_sites * $site_width * $core_rows * $row_height)}]]
puts $outline_report [format "core at %.0f%% would be       %9.1f um2" $target_utilization [expr {$needed / ($target_utilization / 100.0)}]]
puts $outline_report [format "core %d sites x %d rows, %.3f x %.3f um, %.1f um2" \
    $core_sites $core_rows $core_width $core_height [expr {$core_width * $core_height}]]
puts $outline_report [format "die %.3f x %.3f um, 1:%.3f" [expr {$core_width + 2 * $margin}] \
    [expr {$core_height + 2 * $margin}] [expr {($core_height + 2 * $margin) / ($core_width + 2 * $margin)}]]
close $outline_report
puts [exec cat $build_dir/reports/outline.rpt]

# Buffers that synthesis chose before the cells had places
remove_buffers

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_space
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Outline as built
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
puts [format "floorplan: die %.3f x %.3f um (1:%.3f), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_height / $die_width}] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

write_db $build_dir/floorplan.odb
