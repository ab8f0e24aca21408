# canceller after its first ECO (the error counts): the released top's limits, unchanged.
kind = "block"
kit = "asap7"

# twice the top's own estimate of 11,000 cells
cells = 22000

[limits]
# 3% per rail in all, shared out between the levels, whose drops add:
# 2.2% at the top, 0.8% inside each partition. The first split (2.0% and
# 1.0%) was revised once from the measured drops of both signed-off layouts.
ir_drop_pct = 2.2

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 0.941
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

# south edge: AFE samples in, codewords out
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

# throughput: 48 bits per link clock each way
[[goal]]
figure = "bench_rx_bits_per_clock"
min = 48

[[goal]]
figure = "bench_tx_bits_per_clock"
min = 48

# outline at RTL freeze: the partition row with channels of at most 12 um,
# and the north band, at about 2:1 (509.7 x 254.6 um, 129,776 um2)
[[goal]]
figure = "die_area_um2"
max = 130000
