# Antenna check on the global routes, and repair where it finds a fault

source flow/common/libraries.tcl
source flow/lane_group/config.tcl

read_kit_liberty SS
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_thread_count $threads

set reports $build_dir/reports
file mkdir $reports

# The kit's technology LEF carries no antenna rules, so this normally finds
# nothing. The step stays, so that a rule deck with them is honoured.
set faults [check_antennas -report_file $reports/antenna_global.rpt]
puts "antenna: $faults nets over the ratio on the global routes"
if {$faults} {
    repair_antennas -jumper_only
    puts "antenna: [check_antennas -report_file $reports/antenna_repaired.rpt] nets left after repair"
}

write_db $build_dir/antenna.odb
