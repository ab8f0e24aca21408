# lane_group: the hardened lane-group partition, placed four times.
kind = "block"
kit = "asap7"

# twice the partition's estimate of 29,000 cells
cells = 58000

[limits]
# 3% per rail in all, shared out: 1.0% inside the partition, 2.0% at the top
ir_drop_pct = 1.0

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
