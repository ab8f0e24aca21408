# lane_group flow settings, by stage

set design lane_group
set build_dir build/lane_group
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set netlist $build_dir/synth/$design.v
set flow_sdc constraints/lane_group_func.sdc
set threads 6
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }

# Floorplan
# Outline 1:1.5 for 52% utilization, derived in the plan's floorplan section.
# Sizes are in rows (0.27 um) and sites (0.054 um), so nothing is lost to snapping.
set site asap7sc7p5t
set core_rows 677
set core_sites 2244
set core_space {1.08 1.08 1.08 1.08}
set outline_aspect 1.5
set target_utilization 52.0
set utilization_tolerance 3.0

# Macros
# Both window memories stand flush with the east core edge, stacked from the
# north edge down, unrotated so that their pins (west edge, M4) face the logic.
set macro_master fakeregfile_128x64
set macro_orientation R0
set macro_gap 2.16
set macro_halo 1.08

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
# North edge: the top's band of logic. The outer 10 um at each end lie under
# the top's keep-out in two of the four copies, so no pin stands there.
set pin_keepout 10.0
set vertical_pin_layer M5
set clock_port link_clk

# Power grid
set supply_pin_layer M6
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4

# Routing layers
set min_signal_layer M2
set max_signal_layer M6

# Scan
set scan_chains 4
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# Synchronizer stages stay off the chains.
set scan_exclude {*u_*sync*.stage*}

# Placement and repair
# Repair adds no flops, clock gates or latches, and skips the weakest sizes
# as synthesis does, for pin access.
set place_density 0.62
set place_seed 1
set dont_use_cells {DFF* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set slvt_limit 32.0
