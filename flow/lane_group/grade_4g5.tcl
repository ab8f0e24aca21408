# lane_group flow settings of the 4.5 GBd grade (release 1.2), by stage
#
# Sourced at the end of config.tcl when SPEED_GRADE is 4g5. Only what the
# grade changes stands here; every other setting is the released one.

set build_dir build/lane_group_4g5
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set netlist $build_dir/synth/$design.v

# Floorplan
# The core is the released one, an input rather than a figure derived from
# the grade's netlist, so that the partition's outline, and with it the top's
# pitch, pins and bumps, stay as released (plan, "Speed grade 4.5 GBd";
# review G1). The floorplan reports the utilization at that core, and the
# floorplan check holds it to the released band.
set fixed_core_sites 2055
set fixed_core_rows 621

# Timing repair after the tree
# Setup is repaired to 25 ps rather than to 0. The plan asks 20 ps of every
# share at 0.888 ns, and the rebuild against the revised budgets came out of
# the flow at +18.6 ps with 9% SLVT, on a tap update through RVT cells.
set setup_repair_options {-setup_margin 25}
