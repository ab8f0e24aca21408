# lane_group, scan shift mode (times in ps, loads in fF)

# The speed grade's period and budgets
source constraints/budgets.tcl

# Link clock at the shift rate
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 10 [get_clocks link_clk]

# Scan enable
# Held high for the whole of shift mode. Capture cycles are timed by the
# functional constraints.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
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

# Scan chains, 40% of the shift period outside, and 300 ps more on inputs for
# the top's own route
set_input_delay {*}$outside -max 4300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports keep the same share, so that no path is left open in shift
set data_inputs [get_ports {afe_rx_sample[*] tx_symbol[*] cfg_* coef_index[*]}]
set data_outputs [get_ports {afe_tx_symbol[*] rx_data[*] capture_data[*] coef_value[*]}]
set_input_delay {*}$outside -max 4300 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Link reset
# Asserted asynchronously and released through the partition's own
# synchronizer, so only its reach to the synchronizer stages is bounded and it
# has no hold check. The delay is counted from the top's port, without a
# reference register, as in the functional mode, and the bound is the
# functional period, as there.
set_input_delay -clock link_clk [grade_budget reset_share] [get_ports link_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports link_rst_n] [grade_budget link_period]
set_false_path -hold -from [get_ports link_rst_n]
