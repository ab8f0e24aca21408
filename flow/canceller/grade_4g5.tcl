# canceller flow settings of the 4.5 GBd grade (release 1.2), by stage
#
# Sourced by a top stage when SPEED_GRADE is 4g5. Only what the grade changes
# stands here; every other setting is the released one.

# Floorplan
# The partition pitch is the released one, an input rather than a figure
# derived from the partition's outline, so that the die, the pins and the
# bumps stay as released and the M7 straps keep their place over every copy
# (plan, "Speed grade 4.5 GBd"; review G1). The partition must keep the
# released outline.
set fixed_pitch 124.416
set fixed_partition_size {113.130 169.830}

# Pins
# The grade is a drop-in for chip integration, so every pin keeps release
# 1.1's layer, place and size, read from the released top (release 1.0's,
# whose pins the ECO kept). Sign-off's frozen check compares them with
# release 1.1's routed top.
set frozen_pins_def build/canceller/final/canceller.def

# Scan
# No top chain ends on a flop without a reset. The grade's stitch by place
# ended chain 18 on u_readback_crossing.request_pair, which no reset clears
# (review E1), and the four-state check of the final netlist then saw X on
# scan_out[18] after reset in functional mode.
set ::scan_end_on_reset 1
