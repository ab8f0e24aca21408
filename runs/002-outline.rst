===============================
002: outline from the synthesis
===============================

The second synthesis (clock latency zero, see run 001) is the one that set
the partition's outline. It holds 70,247 standard cells of 10,183 um2 and
9,972 flops, 9,970 of which become scan flops (the two stages of the reset
synchronizer have no scan twin). Counting each flop as its scan twin adds
727 um2. With the two memories (562 um2) and the taps (79 um2) the cells
need 11,551 um2, so 52% utilization asks for a core of 22,213 um2.

We chose a core of 2,244 sites by 677 rows, 121.176 x 182.790 um, and a die
of 123.336 x 184.950 um (1:1.500). The floorplan check read 51.7% at the
floorplan. The derivation stands in the plan's floorplan section.

This is well over the first estimate of about 85 x 127 um, which assumed
about 6,000 flops. The taps take 5,632 flops (an 18-bit accumulator, an
8-bit coefficient and the 18-bit c and 3c pair for each of 128 taps) and the
two carry-save stages about 2,000. Four partitions of this width and five
12 um channels need a top about 553 um wide, not 400 um.

The synthesis took 61 to 70 s on 6 threads. Nothing in it was checked
against the sign-off limits beyond the cell count.
