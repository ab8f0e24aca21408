# lane_group flow settings of the 4.5 GBd grade, by stage
#
# Sourced at the end of config.tcl when SPEED_GRADE is 4g5. Only what the
# grade changes stands here; every other setting is the 4.25 GBd one.

set build_dir build/lane_group_4g5
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set netlist $build_dir/synth/$design.v

# Timing repair after the tree
# Setup is repaired to 25 ps rather than to 0. The plan asks 20 ps of every
# share at 0.888 ns, and the rebuild against the revised budgets came out of
# the flow at +18.6 ps with 9% SLVT, on a tap update through RVT cells.
set setup_repair_options {-setup_margin 25}
