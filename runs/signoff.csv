name,figure,value
canceller,bench_lms_loop_cycles,8
canceller,bench_rx_bits_per_clock,48
canceller,bench_rx_latency_cycles,8
canceller,bench_tx_bits_per_clock,48
canceller,cell_area_um2,1657.64
canceller,core_area_um2,129776
canceller,die_area_um2,129776
canceller,excepted_endpoints,1296
canceller,exceptions,19
canceller,hold_slack_ns,0.00353
canceller,max_delays_ns,12.541
canceller,period_ns,0.941
canceller,power_mw,228.723
canceller,setup_slack_ns,0.095837
canceller,synth_cells,7610
canceller,timed_endpoints,11544
canceller,wire_length_um,203984
canceller_4g5,bench_lms_loop_cycles,8
canceller_4g5,bench_rx_bits_per_clock,48
canceller_4g5,bench_rx_latency_cycles,8
canceller_4g5,bench_tx_bits_per_clock,48
canceller_4g5,cell_area_um2,1675.23
canceller_4g5,core_area_um2,129776
canceller_4g5,die_area_um2,129776
canceller_4g5,excepted_endpoints,1552
canceller_4g5,exceptions,19
canceller_4g5,hold_slack_ns,9.9e-05
canceller_4g5,max_delays_ns,12.468
canceller_4g5,period_ns,0.888
canceller_4g5,power_mw,239.482
canceller_4g5,setup_slack_ns,0.078413
canceller_4g5,synth_cells,8096
canceller_4g5,timed_endpoints,11804
canceller_4g5,wire_length_um,202060
canceller_eco1,bench_lms_loop_cycles,8
canceller_eco1,bench_rx_bits_per_clock,48
canceller_eco1,bench_rx_latency_cycles,8
canceller_eco1,bench_tx_bits_per_clock,48
canceller_eco1,cell_area_um2,1746.68
canceller_eco1,core_area_um2,129776
canceller_eco1,die_area_um2,129776
canceller_eco1,excepted_endpoints,1552
canceller_eco1,exceptions,19
canceller_eco1,hold_slack_ns,0.005156
canceller_eco1,max_delays_ns,12.541
canceller_eco1,period_ns,0.941
canceller_eco1,power_mw,228.981
canceller_eco1,setup_slack_ns,0.036844
canceller_eco1,synth_cells,8032
canceller_eco1,timed_endpoints,11804
canceller_eco1,wire_length_um,217976
lane_group,bench_lms_loop_cycles,8
lane_group,bench_rx_bits_per_clock,48
lane_group,bench_rx_latency_cycles,8
lane_group,bench_tx_bits_per_clock,48
lane_group,cell_area_um2,9681.05
lane_group,core_area_um2,18606.3
lane_group,die_area_um2,19212.9
lane_group,excepted_endpoints,8
lane_group,exceptions,6
lane_group,hold_slack_ns,0.012171
lane_group,max_delays_ns,0.941
lane_group,period_ns,0.941
lane_group,power_mw,52.5787
lane_group,setup_slack_ns,0.037007
lane_group,synth_cells,56099
lane_group,timed_endpoints,35694
lane_group,wire_length_um,468473
lane_group_4g5,bench_lms_loop_cycles,8
lane_group_4g5,bench_rx_bits_per_clock,48
lane_group_4g5,bench_rx_latency_cycles,8
lane_group_4g5,bench_tx_bits_per_clock,48
lane_group_4g5,cell_area_um2,9714.46
lane_group_4g5,core_area_um2,18606.3
lane_group_4g5,die_area_um2,19212.9
lane_group_4g5,excepted_endpoints,8
lane_group_4g5,exceptions,6
lane_group_4g5,hold_slack_ns,0.013974
lane_group_4g5,max_delays_ns,0.888
lane_group_4g5,period_ns,0.888
lane_group_4g5,power_mw,55.1177
lane_group_4g5,setup_slack_ns,0.065207
lane_group_4g5,synth_cells,56914
lane_group_4g5,timed_endpoints,35694
lane_group_4g5,wire_length_um,465271
