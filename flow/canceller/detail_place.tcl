# Top design repair, legal placement and placed timing

set build $::env(CANCELLER_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $build/4_global_place.odb
source flow/common/libraries.tcl
read_kit_liberty SS [list $::env(LANE_GROUP_LIB)]
set ::scan_enable_free 1
read_sdc $::env(CANCELLER_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFF* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
source_tool_settings top_repair

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Setup at the slow corner, clocks still ideal
# The setup repair can leave a long net over the slew limit, so the design
# rules are repaired once more behind it.
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement -verbose

write_db $build/5_detail_place.odb
write_def $build/5_detail_place.def

# Placed timing
estimate_parasitics -placement
report_worst_slack -max > $reports/5_worst_slack.rpt
report_wns >> $reports/5_worst_slack.rpt
report_tns >> $reports/5_worst_slack.rpt
report_worst_slack -min >> $reports/5_worst_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_hold_paths.rpt
check_setup -verbose > $reports/5_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_electrical.rpt
source flow/common/reports.tcl
set report [open $reports/5_summary.rpt w]
puts $report [slack_summary_text]
puts $report [core_utilization_text]
puts $report "standard cells [llength [standard_cells]]"
puts $report [vt_share_text]
close $report

# Units and the keep-out
# Where each unit's cells landed (centre of gravity and extent), and any cell
# that overlaps the keep-out, which must be none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/5_floorplan.rpt w]
foreach unit {u_ahb_target u_capture_buffer u_config_crossing u_readback_crossing u_link_ready
              u_codeword_encoder u_training_prbs u_group_deskew} {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    set low_x 1e9
    set low_y 1e9
    set high_x -1e9
    set high_y -1e9
    foreach inst [$block getInsts] {
        if {![string match "${unit}.*" [$inst getName]] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set low_x [expr {min($low_x, $x)}]
        set low_y [expr {min($low_y, $y)}]
        set high_x [expr {max($high_x, $x)}]
        set high_y [expr {max($high_y, $y)}]
        incr count
    }
    if {$count == 0} { error "no placed cell belongs to $unit" }
    puts $report [format "%-20s %5d cells, centre %6.1f %6.1f um, extent %6.1f %6.1f to %6.1f %6.1f um" $unit $count \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] \
        [expr {$low_x / $dbu}] [expr {$low_y / $dbu}] [expr {$high_x / $dbu}] [expr {$high_y / $dbu}]]
}
set inside 0
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            incr inside
            puts $report "[$inst getName] overlaps the blockage [$area xMin] [$area yMin] [$area xMax] [$area yMax]"
        }
    }
}
puts $report "cells inside placement blockages: $inside"
close $report
if {$inside > 0} { error "$inside cells overlap a placement blockage or the keep-out" }

# Static drop estimate
# Fed at the bump pins on M9. The kit gives M8 and M9 no resistance, so they
# take 0.01 kohm/um here, as M7. Each partition draws its sign-off power.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lane_group"} { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PARTITION_POWER_MW) * 1e-3}] }
    if {$master eq "fakeram_256x64"} { set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 }
}
set_power_activity -global -activity 0.2
report_power > $reports/5_power.rpt
set report [open $reports/5_drop.rpt w]
foreach {net supply} {VDD 0.63 VSS 0.0} {
    analyze_power_grid -net $net -voltage_file $reports/5_${net}_voltage.csv
    set worst 0.0
    set where ""
    set channel [open $reports/5_${net}_voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {abs($volts - $supply)}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst at $x $y"
        }
    }
    close $channel
    puts $report [format "%s worst drop %.2f mV (%.2f%% of 0.63 V) at %s" $net [expr {$worst * 1e3}] [expr {$worst / 0.63 * 100}] $where]
}
close $report
