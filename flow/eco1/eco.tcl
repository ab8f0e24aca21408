# ECO 1 on the released top's routed database: the error counts

set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
source flow/common/libraries.tcl

read_kit_corners {SS FF}
read_liberty -corner ss $::env(LANE_GROUP_TREE_LIB)
read_liberty -corner ff $::env(LANE_GROUP_FAST_LIB)
read_db $::env(ECO_START)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(CANCELLER_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source_tool_settings top_repair

set block [ord::get_db_block]
set start_insts {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set start_insts [$inst getName] [$inst getPlacementStatus] }
}

# Room for the new cells, and routing held open from here on
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Logic patch
# The generated patch creates the changed cones and the new registers, and
# rewires the changed register inputs. What no longer drives anything goes.
source flow/eco1/eco_procs.tcl
source $::env(ECO_PATCH)
set removed [eco_sweep]
puts "eco: [llength $eco_new_insts] cells added by the patch, [llength $removed] removed, [llength $eco_new_registers] new registers"

# Clock and scan pins of the new registers
source flow/eco1/eco_clock_scan.tcl

# Placement
# Each new cell starts at the mean of the existing pins that it connects to,
# then the legalizer moves only new cells: every start cell is locked.
source flow/eco1/eco_place.tcl
eco_seed_positions $eco_new_insts
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_insts [$inst getName]]
    }
}
check_placement -verbose

# New registers onto link clock leaves and the chains, by their legal places
dict for {clock registers} $eco_register_clocks {
    eco_connect_clocks $registers $clock
    eco_insert_in_chains $registers [dict get {link_clk {16 17} fabric_clk {18 19}} $clock]
}
# Repair of the new logic alone
# Every start cell is held, and every net that no new cell touches, so the
# repairs size and buffer only what the patch added and the nets that it
# loads. An existing register output that now also feeds the far side of the
# top takes buffers on its own net. The start cells stay locked through each
# legalization.
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} { $inst setDoNotTouch 1 }
}
set new_nets {}
foreach inst $eco_new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE}} continue
        dict set new_nets [$net getName] 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_insts [$inst getName]]
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# What the repairs added counts as new, and what they removed is gone
set eco_new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} { lappend eco_new_insts $inst }
}

global_connect
write_db $build/1_eco_placed.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build/1_eco_placed.v

# Routing of every net that a new or rewired pin touches
set touched [eco_touched_nets $eco_new_insts]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [finish_route]
write_db $build/2_eco_route.odb

# Routed timing, extracted
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source flow/common/reports.tcl
report_worst_slack -max > $reports/eco_worst_slack.rpt
report_tns >> $reports/eco_worst_slack.rpt
report_worst_slack -min >> $reports/eco_worst_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set report [open $reports/eco_summary.rpt w]
puts $report [slack_summary_text]
puts $report "router violations $violations"
puts $report "cells added [llength $eco_new_insts], removed [llength $removed], nets routed [llength $touched]"
puts $report [core_utilization_text]
puts $report "standard cells [llength [standard_cells]]"
close $report
set removed_file [open $reports/eco_removed.txt w]
foreach entry $removed { puts $removed_file $entry }
close $removed_file
if {$violations > 0} { error "$violations routing violations remain" }
