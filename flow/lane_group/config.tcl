# lane_group flow settings, by stage

set design lane_group
set build_dir build/lane_group
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set netlist $build_dir/synth/$design.v
set flow_sdc constraints/lane_group_func.sdc
set threads 6
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }

# Floorplan
# The outline was derived from the first full-size netlist: cells, scan swap
# growth, memories and taps over the target utilization, at 1:1.5 (width to
# height) for the die (plan, floorplan section). The top's pitch, pins and
# bumps follow from it, so the core now stands as derived, 2,055 sites by 621
# rows, and the floorplan reports the utilization at that core.
set site asap7sc7p5t
set core_space {1.08 1.08 1.08 1.08}
set outline_aspect 1.5
set target_utilization 52.0
set utilization_tolerance 3.0
set fixed_core_sites 2055
set fixed_core_rows 621

# Macros
# Both window memories stand flush with the east core edge, stacked from the
# north edge down, unrotated so that their pins (west edge, M4) face the logic.
set macro_master fakeregfile_128x64
set macro_orientation R0
set macro_gap 2.16
set macro_halo 1.08
set pin_strip_width 0.1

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

# Clock tree
# LVT buffers keep the insertion delay, and with it the derated part of the
# tree, short. Clock wires are estimated on M5, where the router puts most of
# them, not at the platform's default of about 51 ohm/um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 60
set memory_clock_pins {rclk wclk}
set clock_memory_buffer BUFx8_ASAP7_75t_L
set memory_buffer_offset 3.0

# Timing repair after the tree: setup at SS, hold at SS and FF
set repair_corners {SS FF}
set hold_margin 15
set setup_repair_options {}

# The AFE samples' hold at the top rests on each copy's clock lead, which the
# top balances to a few ps, and the top puts no delay on its sample nets. So
# the repair here takes them as arriving 15 ps before the constraints' bound,
# and the delay lands on the sample path inside the partition (plan, Timing
# budgets). Sign-off and the views keep the constraints as they stand.
set afe_hold_margin 15
proc hold_margin_on_samples {} {
    set_input_delay {*}[at_mean_arrival link_clk] -min [expr {-$::afe_hold_margin}] [get_ports {afe_rx_sample[*]}]
}

# Routing
set routing_adjustment 0.25
set route_time_limit 3600
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Speed grade
# A grade other than the released 4g25 (SPEED_GRADE) takes the settings that
# it changes, by stage, from grade_GRADE.tcl, over those above.
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ni {"" 4g25}} {
    set grade_settings flow/lane_group/grade_$::env(SPEED_GRADE).tcl
    if {![file exists $grade_settings]} { error "no flow settings for speed grade $::env(SPEED_GRADE)" }
    source $grade_settings
}
