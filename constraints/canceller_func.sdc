# canceller, functional mode (times in ps, loads in fF)

# The speed grade's period and budgets
source constraints/budgets.tcl
set link_period [grade_budget link_period]

# Link clock
create_clock -name link_clk -period $link_period [get_ports link_clk]

# Fabric clock
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable
# Held low in functional mode. The flow sets scan_enable_free before reading this
# file, so that the chain hops are timed and get hold repair in the same session.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set scan_enable_delay 0
} else {
    set_case_analysis 0 [get_ports scan_en]
}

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

# South edge: AFE samples in, symbols out
set_input_delay {*}$link_outside -max 330 [get_ports {afe_rx_sample[*]}]
set_input_delay {*}$link_outside -min 0 [get_ports {afe_rx_sample[*]}]
set_output_delay {*}$link_outside -max 330 [get_ports {afe_tx_symbol[*]}]
set_output_delay {*}$link_outside -min 0 [get_ports {afe_tx_symbol[*]}]

# North edge: adapter
set adapter_outputs [get_ports {adapter_tx_ready adapter_rx_data[*] adapter_rx_valid}]
set_input_delay {*}$link_outside -max 470 [get_ports {adapter_tx_data[*]}]
set_input_delay {*}$link_outside -min 0 [get_ports {adapter_tx_data[*]}]
set_output_delay {*}$link_outside -max 470 $adapter_outputs
set_output_delay {*}$link_outside -min 0 $adapter_outputs

# West edge: AHB-Lite
set_input_delay {*}$fabric_outside -max 560 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 560 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# West edge: scan
# Chains 0 to 17 shift on the link clock, 18 and 19 on the fabric clock. In
# this mode the chain ports only carry the unselected scan input, so they keep
# a plain 250 ps outside.
set link_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set link_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$link_outside -max 250 $link_scan_inputs
set_input_delay {*}$link_outside -min 0 $link_scan_inputs
set_output_delay {*}$link_outside -max 250 $link_scan_outputs
set_output_delay {*}$link_outside -min 0 $link_scan_outputs
set_input_delay {*}$fabric_outside -max 250 [get_ports {scan_in[18] scan_in[19]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[18] scan_in[19]}]
set_output_delay {*}$fabric_outside -max 250 [get_ports {scan_out[18] scan_out[19]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[18] scan_out[19]}]
if {[info exists scan_enable_delay]} {
    set_input_delay {*}$link_outside -max 250 [get_ports scan_en]
    set_input_delay {*}$link_outside -min $scan_enable_delay [get_ports scan_en]
    set_input_delay {*}$fabric_outside -max 250 [get_ports scan_en] -add_delay
    set_input_delay {*}$fabric_outside -min $scan_enable_delay [get_ports scan_en] -add_delay
    # The enable is static in either mode and has 10 ns in shift mode, so its
    # paths in the flow are false. Its tree is still buffered for slew and
    # load, and the chain hops keep their checks.
    set_false_path -from [get_ports scan_en]
}

# Resets
# Both are asserted asynchronously and released through a two-stage
# synchronizer in their own domain (the partitions hold their own for the
# link reset), so only their reach to the synchronizer stages is bounded and
# they have no hold check. The link reset also clears the fabric-side stages of
# the link-ready synchronizer, inside the same bound. The input delay of 0 only
# gives each of them a clock, so that no input is left without a delay. It
# takes no reference register, because the bound ignores clock latency and is
# counted from the port: a referenced delay would start the reset at that
# register's clock arrival and shorten the bound by the whole insertion delay.
set_input_delay -clock link_clk 0 [get_ports link_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports link_rst_n] $link_period
set_false_path -hold -from [get_ports link_rst_n]
# Of that bound the top's reset tree takes a share to the partition pins (350
# ps at 4g25), where the partitions' own share begins.
set_max_delay -ignore_clock_latency -from [get_ports link_rst_n] -to [get_pins u_group*/link_rst_n] [grade_budget reset_share]
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] 1250
set_false_path -hold -from [get_ports fabric_rst_n]

# Clock crossings
# The clocks are asynchronous. Every crossing is either a synchronizer's first
# stage or data held stable under a synchronized request and acknowledge, so
# its delay is bounded to one link period, which keeps a held word ahead of
# its synchronized qualifier, and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks link_clk] $link_period
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks link_clk]
set_max_delay -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks fabric_clk] $link_period
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks fabric_clk]
