=====================================================
111 and 112: the partition's views timed too early
=====================================================

Run 111 rebuilt the top on the views of run 017's partition, with the merge
fix of run 109 and the crossing entries. Its flow met timing (setup
+128.3 ps, hold +9.7 ps) and ``signoff run signoff/canceller.toml -j 12``
passed every item it reached in 29 minutes: structure, crossings, LVS,
slack (48 of 48), electrical, clocks, grid, power, bench, coverage and
gatesim among them. The run was stopped there, because the flat timing of
the same assembly (run 112) failed::

  func_SS  setup  -78.70  link_rst_n -> u_group0/u_reset_synchronizer.stage2$_DFF_PN0_/RESETN
  func_FF  hold   -29.02  u_group_deskew.adapter_rx_data[8]$_SDFF_PP0_/QN -> adapter_rx_data[8]

The flat report's clock table gave the cause. The partitions' registers sat
231.3 ps behind their clock pins (sign-off's own figure for the partition is
236 ps), and the top's registers 401 ps after the clock port, but the
partitions' registers at 479 to 491 ps, some 85 ps later::

  level      registers   at pin    early     late     mean insertion
  top             2017        -    372.0    430.4    401.2         -
  u_group0        8811    257.9    454.6    523.9    489.2     231.3

The views step had measured the insertion as 143.9 ps, and the top's tree
had led the partition pins by that much. The views were timed with the
flow's own extraction, which sees the partition's clock tree 87 ps faster
than sign-off's parasitics do (the driving cell on the clock port accounts
for only 4 to 6 ps of it). The partition's timing views carried the same
error into every arc, so the top's own sign-off could not see it, and the
flat timing's port budgets, which count from the mean register arrival of
the whole design, moved with the late partitions.

The views step now reads the partition's sign-off SPEF for each corner when
it is given, and gives 226.9 ps. ``make signoff`` writes the views after the
partition's sign-off. The top was rebuilt on the new views (run 113): the
partition pins now lead the top's registers by 217.6 ps, with two delay
buffers, and the pins lie within 0.5 ps in the flow's estimate.

============================ ============== ==============
figure                       run 111        run 113
============================ ============== ==============
insertion used by the top    143.9 ps       226.9 ps
lead of the partition pins   157.3 ps       217.6 ps
top flow setup (SS)          +128.3 ps      +60.6 ps
top flow hold                +9.7 ps        +11.5 ps
============================ ============== ==============
