==============================================
118: AFE sample ports, shift shares, copy lead
==============================================

Run 117 left 12 budget misses in flat timing (flow extraction of both
levels). This run removed all of them at the top, in four layouts, each
judged by flat timing on the flow's extraction.

AFE sample inputs
-----------------

The top's share from an AFE port to the partition pin is 40 ps at SS. The
path report of run 117 showed where it went::

   330.0  845.3 v input external delay
    40.4  887.7 v input49/Y (BUFx4_ASAP7_75t_R)
    31.5  919.1 v hold4148/Y (BUFx2_ASAP7_75t_R)
     0.1  919.2 v u_group0/afe_rx_sample[0] (lane_group)

The RVT port buffer alone used the whole share, and the route stage's hold
repair, working on global routes before the clock balance, put one or two
hold buffers behind it. On the balanced and extracted top the same path held
22 ps of hold without them. The port buffers are now SLVT BUFx4, held, with
both of their nets kept out of repair.

- With only the buffer's output net held, the repair put its hold buffers on
  the port side instead (AFE inputs still 56 to 72 ps over).
- With both nets held, one buffer of ``u_group1`` was placed 184 um north of
  its port, across the partition (99 ps over). Every AFE port buffer is now
  moved after global placement to the middle of the south channel, straight
  above its port, and legalized from there.
- The sample paths then met at SS with 5 to 17 ps, but flat hold fell to
  +0.45 ps at ``u_group0``. Its clock pin, with ``u_group1``'s, came 9 ps
  after the east pair at SS: the router had made the west branch of the
  partition tree longer than the east one.

Copy lead
---------

The clock balance stage now swaps the threshold flavour of the six branch
buffers to the partition pins as well as of the delay chain, and chooses the
combination with the smallest lead error over every copy at SS and FF. The
last layout is within 4.9 ps at every copy::

   balanced ss u_group0: lead 231.5 ps, off by +4.0 ps
   balanced ss u_group3: lead 231.0 ps, off by +3.5 ps
   balanced ff u_group0: lead 130.9 ps, off by -4.9 ps
   balanced ff u_group3: lead 132.1 ps, off by -3.7 ps

Shift-mode outputs
------------------

The revised set gives the partitions' outputs 4,000 ps outside in shift
mode, and the top's ports kept the same 4,000 ps, so the top's route from a
partition pin to its port had no share and missed by its own delay (24 ps
through an AFE symbol buffer, up to 220 ps from ``u_group3``'s scan output to
the west edge). The top's ports that a partition drives
(``afe_tx_symbol`` and ``scan_out[15:0]``) now keep 3,700 ps outside, as the
partitions' shift inputs got 4,300 ps behind the top's 4,000. The partition
set is unchanged.

Figures
-------

The trials in order: SLVT buffers with their output nets held (a), both nets
held (b), buffers moved under their pins (c), and the copy lead balanced (d).

============================== =========== =========== =========== =========== ===========
flat, flow extraction          run 117     a           b           c           d
============================== =========== =========== =========== =========== ===========
setup, func SS (ps)            +45.3       +45.3       +45.3       +45.3       +45.3
hold, func FF (ps)             +5.7        +11.1       +3.2        +0.45       +5.56
AFE inputs, SS arrival (ps)    -32 to -75  -56 to -72  -99 to +18  +5 to +17   +9.6 to +13.7
AFE outputs, SS required (ps)  +4 to +6    +5 to +9    down to -3  +2 to +12   +4.5 to +6.0
shift outputs, required (ps)   -24 to -220 +81 to +279 met         met         +77 to +276
budget misses                  12          4           3           0           0
standard cells at the top      10,589      11,073                              10,761
============================== =========== =========== =========== =========== ===========

The last layout's route stage reads hold at -4.9 ps before the balance, and
the balanced top +5.7 ps. Excerpts: ``runs/excerpts/flat_timing_118_flow.txt``
and ``runs/excerpts/canceller_118_clock_balance.txt``. Sign-off of this
layout is in the whole run that follows.
