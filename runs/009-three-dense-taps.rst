==============================================
009: synthesis and outline at three dense taps
==============================================

With ``DENSE_TAPS`` at 3 a wire has 6 x 3 + 8 = 26 taps, and the partition
104 instead of 128. The first full-size synthesis at this value (run 009)
gave 56,228 cells, two of them the memories, and 8,811 flops, against
70,249 cells and 9,972 flops at four taps. Its own estimate, before any
repair and with wires by fan-out alone, missed the period by 81 ps. SLVT
was 7.7% of the cells.

The outline was hard-coded from the four-tap synthesis and would have left
this netlist at about 44% utilization. The floorplan step now computes it
from the netlist it is given: the cell area as synthesized, the growth from
swapping each chained flop for its scan twin, the memories and an estimate
of the taps, over 52%, at a 1:1.5 die. It printed::

   cells as synthesized   56226     8395.8 um2
   scan swap growth        8809      642.2 um2
   memories                         561.8 um2
   taps, estimate          2484       72.4 um2
   total                           9672.2 um2
   core 2055 sites x 621 rows, 110.970 x 167.670 um, 18606.3 um2
   die 113.130 x 169.830 um, 1:1.501

The floorplan check then read 51.5% after the scan swap. Run 010 went on
through detailed placement on 6 threads, with an ideal clock at SS:

=================== ================== ==================
figure              run 008 (4 taps)   run 010 (3 taps)
=================== ================== ==================
die (um)            123.336 x 184.950  113.130 x 169.830
setup WNS           +31.4 ps           +18.9 ps
setup TNS           0.0 ps             0.0 ps
hold worst          -2.4 ps            +1.1 ps
utilization placed  54.3%              54.2%
SLVT share          9.7%               8.5%
=================== ================== ==================

The worst path is still a replica tree's carry-save stage, from
``second_carry`` to ``residual``. The placement took about 40 s from the
floorplan. The cell count is now under the locked limit of 58,000.
