# Top hold repair on the routed and balanced top
#
# The route stage repairs hold on its global-route estimates. With the routes
# extracted, and after the clock balance, some port-to-register paths of the
# top fall short, which nothing mends later. Here only those are buffered,
# with every cell that was placed before locked, and the router routes the
# nets that the buffers split. The AFE nets stay held from repair as since
# placement.

set build $::env(CANCELLER_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $build/7_balance.odb
source flow/common/libraries.tcl
source flow/common/parasitics.tcl
source flow/common/reports.tcl
read_kit_corners {SS FF}
read_liberty -corner ss $::env(LANE_GROUP_TREE_LIB)
read_liberty -corner ff $::env(LANE_GROUP_FAST_LIB)
source $platform_dir/setRC.tcl
read_routed_parasitics $build/7_balance.spef
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(CANCELLER_SDC)
set_propagated_clock [all_clocks]
set_dont_use {DFF* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
source_tool_settings top_repair
set before [slack_summary_text]

# Repair, and the new buffers' places
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] { dict set placed [$inst getName] [$inst getPlacementStatus] }
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} { $inst setPlacementStatus [dict get $placed [$inst getName]] }
}
check_placement -verbose
global_connect

# Routes of the nets that a new buffer touches
set added 0
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} continue
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/7_hold_congestion.rpt
detailed_route -output_drc $reports/7_hold_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [finish_route]
write_db $build/7_hold.odb

# Routed timing, extracted again
read_routed_parasitics $build/7_hold.spef
set report [open $reports/7_hold_repair.rpt w]
puts $report "before the repair\n$before"
puts $report "$added buffers on [dict size $touched] nets"
puts $report "after the repair\n[slack_summary_text]"
puts $report "router violations $violations"
close $report
puts [exec cat $reports/7_hold_repair.rpt]
if {$violations > 0} { error "$violations routing violations remain" }
