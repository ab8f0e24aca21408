# Hand-off views of one level at one corner, from the layout and parasitics
# that its sign-off run judged
#
# One corner a session: with several corners loaded, every timing model
# would take the slow corner's clock-to-output.

source flow/common/libraries.tcl
source flow/common/parasitics.tcl

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set block_lefs [expr {[info exists ::env(HANDOFF_BLOCK_LEFS)] ? $::env(HANDOFF_BLOCK_LEFS) : ""}]
set block_libs [expr {[info exists ::env(HANDOFF_BLOCK_LIBS)] ? $::env(HANDOFF_BLOCK_LIBS) : ""}]
file mkdir $out

# Layout
# Sign-off writes its database with another OpenROAD build, so its DEF of
# that database is read here. Its names are the ones in its SPEF and netlist.
read_kit_liberty $corner $block_libs
read_kit_lef $block_lefs
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "views: the layout is of [$block getName], not $design" }

# Parasitics
# A final layout has its clock tree, so the port budgets in the constraints
# count from the mean clock arrival with the wires in.
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
check_routed_parasitics default
read_sdc $::env(HANDOFF_SDC)
puts "views: $design at $corner from $::env(HANDOFF_DEF) and $::env(HANDOFF_SPEF)"

# Timing model
set name [string tolower $corner]
write_timing_model -library_name ${design}_$name $out/${design}_$name.lib

# Abstract, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
