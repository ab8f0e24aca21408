# canceller flow settings of the 4.5 GBd grade, by stage
#
# Sourced by a top stage when SPEED_GRADE is 4g5. Only what the grade changes
# stands here; every other setting is the 4.25 GBd one.

# Floorplan
# The partition pitch is the released one, an input rather than a figure
# derived from the partition's outline, so that the die, the pins and the
# bumps stay as released and the M7 straps keep their place over every copy
# (plan, "Speed grade 4.5 GBd"; review G1). The partition must keep the
# released outline.
set fixed_pitch 124.416
set fixed_partition_size {113.130 169.830}
