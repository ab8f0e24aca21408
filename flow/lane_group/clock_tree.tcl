# Clock tree, then setup and hold repair against the built tree

source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/lane_group/config.tcl

read_kit_corners $repair_corners
read_db $build_dir/placed.odb
set ::scan_enable_free 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $threads
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Memories off the clock
# The tree builder would give the two memories a macro tree of their own,
# clocked well ahead of the flops. They are taken off the clock here and get
# a buffer of their own beside a leaf of the register tree once it stands.
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach pin $memory_clock_pins {
        set iterm [$inst findITerm $pin]
        lappend pins $iterm
        $iterm disconnect
    }
    lappend memories [list $inst $pins]
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# Leaves of the register tree
# A leaf net is driven by a tree buffer, reaches flop clock pins, and traces
# back through buffers to the clock port without passing a clock gate.
proc ungated_leaf {net} {
    set seen 0
    while {$seen < 64} {
        incr seen
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$driver eq "" || !$flops} continue
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    if {![ungated_leaf $net]} continue
    lappend leaves [list $net {*}[$driver getLocation]]
}
if {![llength $leaves]} { error "clock_tree: no leaf of the register tree found" }

# Memory buffers
# Each memory's two clock pins load a leaf with 50 fF, which slowed its edge
# past the slew limit when they hung on a leaf directly. Each memory gets a
# buffer of its own instead, driven from the same net as the nearest leaf's
# buffer, so that its pins sit at the same depth as the flops.
set memory_buffer [[ord::get_db] findMaster $clock_memory_buffer]
set index 0
foreach memory $memories {
    lassign $memory inst pins
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_driver ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    set parent [[$leaf_driver findITerm A] getNet]

    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation [expr {$x - [ord::microns_to_dbu $memory_buffer_offset]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "clock_tree: %s on clkbuf_memory_%d, fed from %s" [$inst getName] $index [$parent getName]]
    incr index
}
global_connect
detailed_placement

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

report_clock_skew > $reports/clock_tree.rpt
report_clock_skew -hold >> $reports/clock_tree.rpt
report_clock_latency >> $reports/clock_tree.rpt

# Repair: setup first, then hold with margin at both corners
repair_design
repair_timing -setup {*}$setup_repair_options
hold_margin_on_samples
repair_timing -hold -hold_margin $hold_margin
read_sdc $flow_sdc
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set summary [open $reports/clock_tree_summary.rpt w]
puts $summary [slack_summary_text]
puts $summary [core_utilization_text]
puts $summary [vt_share_text]
close $summary
puts [exec cat $reports/clock_tree_summary.rpt]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/clock_tree_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/clock_tree_timing.rpt

write_db $build_dir/cts.odb
