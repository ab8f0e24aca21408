# lane_group_4g5: the lane-group partition at the 4.5 GBd speed grade
# (link clock 1.125 GHz), release 1.1's function, placed four times.
kind = "block"
kit = "asap7"

# twice the partition's estimate of 29,000 cells
cells = 58000

[limits]
# 3% per rail in all, shared out between the levels, whose drops add:
# 1.0% inside the partition, 2.0% at the top. Release 1.1 measured 0.74%
# and 1.36%; at 1.125 GHz both rise with the switching power, by about 6%,
# to about 0.78% and 1.44%, so the grade gives the partition the larger share.
ir_drop_pct = 1.0

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 0.888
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

# the released outline: 52% starting utilization at 1:1.5 gives a die of
# 113.13 x 169.83 um (19,213 um2); a little room for the placement grid
[[goal]]
figure = "die_area_um2"
max = 19300
