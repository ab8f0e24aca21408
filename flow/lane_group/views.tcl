# Views of the partition for the top: the abstract and a timing model of one corner
#
# Each corner runs in a session of its own, because with several corners
# loaded every model would take the slow corner's clock-to-output.

source flow/common/libraries.tcl
source flow/common/parasitics.tcl
source flow/lane_group/config.tcl

set corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views

read_kit_liberty $corner
read_db $::env(VIEW_DB)

# A database with a built tree is timed with its clock propagated, and its
# port budgets count from the mean arrival at the registers
set block [ord::get_db_block]
set ::clock_tree_built 0
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
        set ::clock_tree_built 1
        break
    }
}
source $platform_dir/setRC.tcl

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# A routed partition takes the parasitics of its sign-off run where they are
# given, and else its own extraction, which agrees with sign-off's to 1 ps in
# the mean clock arrival
set spef_dir [expr {[info exists ::env(VIEW_SPEF_DIR)] ? $::env(VIEW_SPEF_DIR) : ""}]
if {$routed && $spef_dir ne ""} {
    read_spef $spef_dir/$corner.spef
} elseif {$routed} {
    read_routed_parasitics $views/${design}_[string tolower $corner].spef
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
read_sdc $views/view.sdc
puts "views: corner $corner, clock tree built $::clock_tree_built, routed $routed, parasitics [expr {$spef_dir eq "" ? "of the flow" : "from $spef_dir"}]"

# Insertion delay for the top
# The top clocks each partition pin earlier than its own registers by the
# mean clock arrival at the partition's registers, aimed at SS by the top's
# tree and held at both SS and FF by its clock balance after routing.
# A database without a tree has none, and any older figure is removed.
if {$corner in {SS FF}} {
    set insertion_file $views/[expr {$corner eq "SS" ? "insertion_ps.txt" : "insertion_ff_ps.txt"}]
    file delete $insertion_file
    if {$::clock_tree_built} {
        set insertion [open $insertion_file w]
        puts $insertion [format %.1f [mean_clock_arrival link_clk]]
        close $insertion
    }
}

set name [string tolower $corner]
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
