# CI checks on the global placement: constraints of one mode, macros, memory derates, supplies and SLVT share

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/lane_group/config.tcl

set mode $::env(CHECK_MODE)
set sdc constraints/lane_group_$mode.sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }
read_kit_liberty SS
read_db $build_dir/global.odb
set reports $build_dir/reports
if {[info exists ::env(CHECK_REPORTS)]} { set reports $::env(CHECK_REPORTS) }
file mkdir $reports

set faults {}
foreach miss [read_sdc_strictly $sdc] {
    lappend faults "constraint matches nothing: $miss"
}
set gaps [constraint_gaps $reports/check_setup_$mode.rpt]
if {$gaps} { lappend faults "check_setup warns $gaps times, see check_setup_$mode.rpt" }
foreach fault [macro_faults] { lappend faults "macro: $fault" }
foreach fault [memory_check_derate_faults fakeregfile_128x64 1.10] { lappend faults "memory derate: $fault" }
foreach fault [supply_faults] { lappend faults "supply: $fault" }
if {[slvt_share] > $slvt_limit} {
    lappend faults [format "SLVT share %.1f%% over %.0f%%" [slvt_share] $slvt_limit]
}

set report [open $reports/check_flow_$mode.rpt w]
foreach fault $faults { puts $report "FAIL $fault" }
if {![llength $faults]} {
    puts $report [format "PASS lane_group %s: constraints, macros, memory derates, supplies, SLVT share %.1f%%" $mode [slvt_share]]
}
close $report
puts [exec cat $reports/check_flow_$mode.rpt]
if {[llength $faults]} { error "[llength $faults] faults in mode $mode" }
