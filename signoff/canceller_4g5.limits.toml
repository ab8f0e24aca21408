# canceller_4g5: the top level at the 4.5 GBd speed grade (link clock
# 1.125 GHz), release 1.1's function, with four lane_group_4g5 partitions.
kind = "block"
kit = "asap7"

# twice the top's own estimate of 11,000 cells
cells = 22000

[limits]
# 3% per rail in all, shared out between the levels, whose drops add:
# 2.0% at the top, 1.0% inside each partition. Release 1.1 measured 1.36%
# and 0.74%; at 1.125 GHz both rise with the switching power, by about 6%,
# to about 1.44% and 0.78%, so the grade gives the partition the larger share.
ir_drop_pct = 2.0

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# south edge: AFE samples in, codewords out; the AFE's own timing does not
# scale with the grade, so the delays stay in picoseconds
[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# north edge: adapter data
[[timing.port]]
name = "adapter_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# west edge: AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.5

# throughput: 48 bits per link clock each way (54 Gb/s at this grade)
[[goal]]
figure = "bench_rx_bits_per_clock"
min = 48

[[goal]]
figure = "bench_tx_bits_per_clock"
min = 48

# the released outline: the partition row with channels of at most 12 um,
# and the north band, at about 2:1 (509.7 x 254.6 um, 129,776 um2)
[[goal]]
figure = "die_area_um2"
max = 130000
