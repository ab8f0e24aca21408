# lane_group: the hardened lane-group partition, placed four times.
kind = "block"
kit = "asap7"

# twice the partition's estimate of 29,000 cells
cells = 58000

[limits]
# 3% per rail in all, shared out between the levels, whose drops add:
# 0.8% inside the partition, 2.2% at the top. The first split (1.0% and 2.0%)
# was revised once from the measured drops of both signed-off layouts.
ir_drop_pct = 0.8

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

# outline at RTL freeze: 52% starting utilization at 1:1.5 gives a die of
# 113.13 x 169.83 um (19,213 um2); a little room for the placement grid
[[goal]]
figure = "die_area_um2"
max = 19300
