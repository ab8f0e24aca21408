# lane_group, functional mode (times in ps, loads in fF)

# The speed grade's period and budgets
source constraints/budgets.tcl
set link_period [grade_budget link_period]

# Link clock
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 10 [get_clocks link_clk]

# Scan enable
# Held low in functional mode. The flow sets scan_enable_free before reading this
# file, so that the chain hops are timed and get hold repair in the same session.
set scan_enable_timed [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
if {!$scan_enable_timed} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The partition's inputs are driven by the top's buffers, its outputs load a
# short top wire and one cell input. Output slew is held so that the top can
# rely on the partition's timing view at its pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {link_clk link_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {afe_rx_sample[*] tx_symbol[*] cfg_* coef_index[*] scan_en scan_in[*]}]
set_load 4 [get_ports {afe_tx_symbol[*]}]
set_load 6 [get_ports {rx_data[*] capture_data[*] coef_value[*] scan_out[*]}]
set_max_transition 100 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Floating-window memories
# The kit gives the register file a typical view only, so its arcs carry 10%
# each way and its setup and hold checks are 10% longer.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival link_clk]

# South edge: AFE samples and symbols, 330 ps outside the top plus 40 ps (in)
# and 30 ps (out) for the top's port buffer and wire
set_input_delay {*}$outside -max [grade_budget afe_input] [get_ports {afe_rx_sample[*]}]
set_input_delay {*}$outside -min 0 [get_ports {afe_rx_sample[*]}]
set_output_delay {*}$outside -max [grade_budget afe_output] [get_ports {afe_tx_symbol[*]}]
set_output_delay {*}$outside -min 0 [get_ports {afe_tx_symbol[*]}]

# North edge: registered at both levels; the top's share of the period
# (565 ps for inputs and 545 ps for outputs at 4g25) lies outside
set north_inputs [get_ports {tx_symbol[*] cfg_* coef_index[*] scan_in[*]}]
set north_outputs [get_ports {rx_data[*] capture_data[*] coef_value[*] scan_out[*]}]
set_input_delay {*}$outside -max [grade_budget north_input] $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max [grade_budget north_output] $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# The scan enable settles over whole shift cycles, so where the flow times it
# the entire period is left to its buffer tree.
if {$scan_enable_timed} {
    set_input_delay {*}$outside 0 [get_ports scan_en]
}

# Link reset
# The reset is asserted asynchronously and released through the partition's
# own synchronizer, so only its reach to the two synchronizer stages is bounded,
# by one period, and it has no hold check. The top's reset tree takes a share
# of the bound (350 ps at 4g25), counted from the top's port. The delay takes
# no reference register, which would add the clock's insertion delay to a
# bound that ignores it.
set_input_delay -clock link_clk [grade_budget reset_share] [get_ports link_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports link_rst_n] $link_period
set_false_path -hold -from [get_ports link_rst_n]
