========================================
001: first full-size partition synthesis
========================================

The first synthesis of the complete ``lane_group`` RTL gave 71,443 cells, of
which 9,972 are flops, and 10,829 um2 with the two memories. By its own
estimate of the layout the 941 ps clock was missed by 25 ps, and the latest
path of that estimate ran from the ``coef_value[0]`` output register to its
port: it arrived 123 ps after the clock edge and was needed at 98 ps. The
synthesis log lines are kept with the tools' log excerpts.

A register to a port in 123 ps cannot miss a 346 ps budget. The estimate
charges the whole clock tree it foresees (154 ps) to every port path, while
our port delays count from the mean clock arrival at the registers, where the
tree drops out. We now set a clock latency of zero in the synthesis script,
so that the estimate adds no tree to port paths.

=================== ================= =================
                    before            after (run 002)
=================== ================= =================
estimate            missed by 25 ps   met, 1 ps spare
cells               71,443            70,249
area with memories  10,829 um2        10,733 um2
SLVT share          12.0%             9.1%
=================== ================= =================

The cell count is above the locked limit of 58,000 cells for the partition,
which sign-off will fail. Nothing else was run on this netlist.
