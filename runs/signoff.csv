name,figure,value
canceller,bench_lms_loop_cycles,8
canceller,bench_rx_bits_per_clock,48
canceller,bench_rx_latency_cycles,8
canceller,bench_tx_bits_per_clock,48
canceller,cell_area_um2,1689.81
canceller,core_area_um2,129776
canceller,die_area_um2,129776
canceller,excepted_endpoints,1560
canceller,exceptions,19
canceller,hold_slack_ns,0.012057
canceller,max_delays_ns,12.541
canceller,period_ns,0.941
canceller,power_mw,256.299
canceller,setup_slack_ns,0.102264
canceller,synth_cells,8039
canceller,timed_endpoints,11812
canceller,wire_length_um,204418
canceller_4g5,bench_lms_loop_cycles,8
canceller_4g5,bench_rx_bits_per_clock,48
canceller_4g5,bench_rx_latency_cycles,8
canceller_4g5,bench_tx_bits_per_clock,48
canceller_4g5,cell_area_um2,1697.16
canceller_4g5,core_area_um2,129776
canceller_4g5,die_area_um2,129776
canceller_4g5,excepted_endpoints,1560
canceller_4g5,exceptions,19
canceller_4g5,hold_slack_ns,0.012059
canceller_4g5,max_delays_ns,12.468
canceller_4g5,period_ns,0.888
canceller_4g5,power_mw,271.831
canceller_4g5,setup_slack_ns,0.065525
canceller_4g5,synth_cells,8035
canceller_4g5,timed_endpoints,11812
canceller_4g5,wire_length_um,203803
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
lane_group,cell_area_um2,11519.9
lane_group,core_area_um2,18606.3
lane_group,die_area_um2,19212.9
lane_group,excepted_endpoints,8
lane_group,exceptions,6
lane_group,hold_slack_ns,0.011893
lane_group,max_delays_ns,0.941
lane_group,period_ns,0.941
lane_group,power_mw,59.5024
lane_group,setup_slack_ns,0.039171
lane_group,synth_cells,68731
lane_group,timed_endpoints,41022
lane_group,wire_length_um,504401
lane_group_4g5,bench_lms_loop_cycles,8
lane_group_4g5,bench_rx_bits_per_clock,48
lane_group_4g5,bench_rx_latency_cycles,8
lane_group_4g5,bench_tx_bits_per_clock,48
lane_group_4g5,cell_area_um2,11556
lane_group_4g5,core_area_um2,18606.3
lane_group_4g5,die_area_um2,19212.9
lane_group_4g5,excepted_endpoints,8
lane_group_4g5,exceptions,6
lane_group_4g5,hold_slack_ns,0.009724
lane_group_4g5,max_delays_ns,0.888
lane_group_4g5,period_ns,0.888
lane_group_4g5,power_mw,63.1582
lane_group_4g5,setup_slack_ns,0.050987
lane_group_4g5,synth_cells,68665
lane_group_4g5,timed_endpoints,41022
lane_group_4g5,wire_length_um,534827
