# Top clock trees: the link clock's H-tree to the partition pins by hand, the
# tree builder behind it for the top's own registers, and the fabric clock

set build $::env(CANCELLER_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $build/5_detail_place.odb
source flow/common/libraries.tcl
read_kit_liberty SS [list $::env(LANE_GROUP_TREE_LIB)]
set ::scan_enable_free 1
read_sdc $::env(CANCELLER_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFF* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
source_tool_settings top_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc box_center {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Node places
# The root stands at the link_clk pin in the south channel. The centre node
# and both second-level nodes stand at one height north of the keep-out, so
# that the west node does not fall inside it, and each leaf drops to its
# partition pin outside the keep-out's x range.
set root_pin [lindex [[$block findBTerm link_clk] getBPins] 0]
lassign [box_center [$root_pin getBBox]] root_x root_y
set keepout ""
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { set keepout [$obstruction getBBox] }
}
if {$keepout eq ""} { error "no keep-out obstruction on M7" }
set bar_clearance 5.7
set bar_y [expr {[microns [$keepout yMax]] + $bar_clearance}]
set partition_pins {}
foreach name {u_group0 u_group1 u_group2 u_group3} {
    set iterm [[$block findInst $name] findITerm link_clk]
    lappend partition_pins [box_center [$iterm getBBox]]
}
set row_top [microns [[[$block findInst u_group0] getBBox] yMax]]
set west_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins 1 0]) / 2}]
set east_x [expr {([lindex $partition_pins 2 0] + [lindex $partition_pins 3 0]) / 2}]
if {$west_x > [microns [$keepout xMin]] && $west_x < [microns [$keepout xMax]]} {
    puts [format "west node x %.3f lies over the keep-out, so the bar runs north of it at y %.3f" $west_x $bar_y]
}

# Link clock sinks
# Everything on the port net now: top registers, the clock gates, the capture
# memories and the four partition pins.
set port_net [[$block findBTerm link_clk] getNet]
set top_sinks {}
set partition_sinks {}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "lane_group"} {
        lappend partition_sinks $iterm
    } else {
        lappend top_sinks $iterm
    }
}
if {[llength $partition_sinks] != 4} { error "link_clk reaches [llength $partition_sinks] partition pins, not 4" }
puts "link_clk: [llength $top_sinks] top sinks, 4 partition pins"

proc add_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    return $output_net
}

# H-tree
# A BUFx16f drives the trunk up the middle channel, where no rows are.
# The partition pins hang from their own leaf buffers just above the
# partition row. The top's registers hang from the centre node.
foreach iterm [concat $top_sinks $partition_sinks] { $iterm disconnect }
set trunk_net [add_buffer clock_root BUFx16f_ASAP7_75t_R $root_x 2.0 $port_net]
set bar_net [add_buffer clock_centre BUFx16f_ASAP7_75t_R $root_x $bar_y $trunk_net]
set west_net [add_buffer clock_west BUFx12f_ASAP7_75t_R $west_x $bar_y $bar_net]
set east_net [add_buffer clock_east BUFx12f_ASAP7_75t_R $east_x $bar_y $bar_net]
foreach iterm $partition_sinks {
    set index [string index [[$iterm getInst] getName] end]
    lassign [lindex $partition_pins $index] pin_x pin_y
    set node_net [expr {$index < 2 ? $west_net : $east_net}]
    set leaf_net [add_buffer clock_leaf$index BUFx24_ASAP7_75t_R $pin_x [expr {$row_top + 1.0}] $node_net]
    $iterm connect $leaf_net
}
# The top's own branch is built of the partition tree's LVT buffers, so that
# its delay scales between corners as the partition's insertion does. With
# RVT it grew 1.82 times from FF to SS against the partition's 1.67, and the
# top's registers, level with the partitions' at SS, ran 14 ps ahead at FF.
set top_net [add_buffer clock_top BUFx12f_ASAP7_75t_L [expr {$root_x + 3.0}] $bar_y $bar_net]
foreach iterm $top_sinks { $iterm connect $top_net }
global_connect
detailed_placement
set htree {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend htree [$inst getName]
    }
}
set_dont_touch [get_cells $htree]
set_dont_touch [get_nets {clock_root_out clock_centre_out clock_west_out clock_east_out clock_leaf*_out}]

# Trees behind the H-tree
# The tree builder works on the top's own link net, the nets behind its clock
# gates, and the fabric clock, and leaves the H-tree as it is.
set clock_nets [list $top_net [[$block findBTerm fabric_clk] getNet]]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    foreach iterm [[lindex $clock_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend clock_nets $gated }
    }
}
# The trees behind the clock gates are built first, so that the top's tree
# sees their delay behind each gate and balances its own registers to it.
set_wire_rc -clock -layer M5
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [lmap net [lrange $clock_nets 2 end] { $net getName }] -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $tree_cells -max_skew 20
clock_tree_synthesis -clk_nets [lmap net [lrange $clock_nets 0 1] { $net getName }] -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $tree_cells -max_skew 20
set_propagated_clock [all_clocks]

# Port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(CANCELLER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rising_latency {pin_name} {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
    set head "(link_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising link_clk arrival at $pin_name"
    }
    expr {($early + $late) / 2}
}

proc partition_pin_latencies {} {
    lmap name {u_group0 u_group1 u_group2 u_group3} { rising_latency $name/link_clk }
}

proc add_delay_buffer {name} {
    set block [ord::get_db_block]
    set driven [[$block findInst $name] findITerm A]
    set net [$driven getNet]
    set index [llength [get_cells -quiet clock_delay*]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_delay$index]
    $buffer setLocation {*}[[$block findInst $name] getLocation]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clock_delay${index}_out]
    $delayed setSigType CLOCK
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets [$net getName]]
    $driven disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $driven connect $delayed
    global_connect
    set_dont_touch [get_cells [list $name clock_delay$index]]
    set_dont_touch [get_nets [list [$net getName] clock_delay${index}_out]]
}

# Partition pins ahead of the top's registers
# Each partition pin should lead the top's registers by the partition's own
# insertion delay, so that the registers of both levels are clocked together.
# Where the lead falls short, a buffer goes in ahead of the top's tree, and
# where it is too long, one goes in ahead of every leaf, so that the four
# pins stay equal.
# A buffer moves the lead by some 30 ps, so the loop stops within 20 ps of
# the aim, or once the miss changes sign.
set insertion $::env(PARTITION_INSERTION_PS)
if {$insertion eq ""} {
    set file [open $::env(PARTITION_INSERTION_FILE)]
    set insertion [string trim [read $file]]
    close $file
}
# The placement estimate here is coarse, so the clock balance after routing
# sets the lead at both corners.
puts "partition insertion delay $insertion ps"
set previous 0.0
for {set round 0} {$round < 8} {incr round} {
    set pin_mean [expr {[tcl::mathop::+ {*}[partition_pin_latencies]] / 4.0}]
    set gap [expr {$insertion - ([mean_clock_arrival link_clk] - $pin_mean)}]
    puts [format "clock balance round %d: lead short by %.1f ps" $round $gap]
    if {abs($gap) <= 20.0 || $gap * $previous < 0} break
    set previous $gap
    if {$gap > 0} {
        add_delay_buffer clock_top
    } else {
        foreach leaf {clock_leaf0 clock_leaf1 clock_leaf2 clock_leaf3} { add_delay_buffer $leaf }
    }
    detailed_placement
    estimate_parasitics -placement
}

# Setup and hold at the slow corner
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

write_db $build/6_cts.odb
write_def $build/6_cts.def

# Latency at the partition pins and at the top's registers
estimate_parasitics -placement
set arrivals [partition_pin_latencies]
set report_text ""
foreach name {u_group0 u_group1 u_group2 u_group3} arrival $arrivals {
    append report_text [format "%s/link_clk latency %.1f ps\n" $name $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / 4.0}]
set top_mean [mean_clock_arrival link_clk]
append report_text [format "partition pin spread %.1f ps, mean %.1f ps\n" $spread $pin_mean]
append report_text [format "top link registers mean %.1f ps, lead of the partition pins %.1f ps, aim %.1f ps\n" \
    $top_mean [expr {$top_mean - $pin_mean}] $insertion]
append report_text "delay buffers [llength [get_cells -quiet clock_delay*]]\n"
set report [open $reports/6_clock.rpt w]
puts $report $report_text
close $report
report_clock_latency >> $reports/6_clock.rpt
puts $report_text

# Timing with the trees
report_worst_slack -max > $reports/6_worst_slack.rpt
report_tns >> $reports/6_worst_slack.rpt
report_worst_slack -min >> $reports/6_worst_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
