# canceller, scan shift mode (times in ps, loads in fF)

# Both clocks at the shift rate
create_clock -name link_clk -period 10000 [get_ports link_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable
# Held high for the whole of shift mode. Capture cycles are timed by the
# functional constraints.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {link_clk link_rst_n fabric_clk fabric_rst_n}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {afe_rx_sample[*] adapter_tx_data[*] scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ahb_inputs
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Capture buffer memories
# The kit gives this SRAM a typical view only, so its arcs carry 10% each way
# and its setup and hold checks are 10% longer.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# Timed flat, the design also holds the partitions' registers, which would
# move the mean. The flat timing then names the top register nearest the
# top's own mean in flat_reference.
proc outside_reference {clock} {
    if {[info exists ::flat_reference($clock)]} {
        return [list -clock $clock -reference_pin [get_pins $::flat_reference($clock)]]
    }
    at_mean_arrival $clock
}
set link_outside [outside_reference link_clk]
set fabric_outside [outside_reference fabric_clk]

# Scan chains, 40% of the shift period outside
# Chains 0 to 17 shift on the link clock, 18 and 19 on the fabric clock.
set link_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set partition_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set link_scan_outputs [get_ports {scan_out[16] scan_out[17]}]
set_input_delay {*}$link_outside -max 4000 $link_scan_inputs
set_input_delay {*}$link_outside -min 0 $link_scan_inputs
set_output_delay {*}$link_outside -max 4000 $link_scan_outputs
set_output_delay {*}$link_outside -min 0 $link_scan_outputs

# The partitions keep 4000 ps outside on their own outputs, so the top's route
# from a partition pin to its port needs a share of its own: these ports keep
# 3700 ps outside, as partition inputs get 4300 behind the top's 4000.
set_output_delay {*}$link_outside -max 3700 $partition_scan_outputs
set_output_delay {*}$link_outside -min 0 $partition_scan_outputs
set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[18] scan_in[19]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[18] scan_in[19]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[18] scan_out[19]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[18] scan_out[19]}]

# Functional ports keep the same share, so that no path is left open in shift
set link_inputs [get_ports {afe_rx_sample[*] adapter_tx_data[*]}]
set link_outputs [get_ports {adapter_tx_ready adapter_rx_data[*] adapter_rx_valid}]
set_input_delay {*}$link_outside -max 4000 $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set_output_delay {*}$link_outside -max 4000 $link_outputs
set_output_delay {*}$link_outside -min 0 $link_outputs
set_output_delay {*}$link_outside -max 3700 [get_ports {afe_tx_symbol[*]}]
set_output_delay {*}$link_outside -min 0 [get_ports {afe_tx_symbol[*]}]
set_input_delay {*}$fabric_outside -max 4000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 4000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Resets
# Asserted asynchronously and released through a two-stage synchronizer in
# their own domain, so their reach is bounded and they have no hold check. The
# bound is one shift period, as for the crossings, because the fabric reset
# also reaches ahb_hreadyout directly, and that output keeps 4000 ps outside.
# The input delay of 0 only gives each a clock. It takes no reference
# register, because the bound is counted from the port.
set_input_delay -clock link_clk 0 [get_ports link_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports link_rst_n] 10000
set_false_path -hold -from [get_ports link_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] 10000
set_false_path -hold -from [get_ports fabric_rst_n]

# Clock crossings
# Shift runs each chain within its own domain, and the functional crossings
# keep their synchronizers, so a crossing is bounded to one shift period and
# has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks link_clk] 10000
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks link_clk]
set_max_delay -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks fabric_clk] 10000
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks fabric_clk]
