==================================================
017: partition on the revised budgets, signed off
==================================================

The partition was rebuilt from synthesis after the one budget revision
(run 110): AFE inputs 370 ps, north outputs 545 ps outside, ``link_rst_n``
350 ps, shift-mode inputs 4,300 ps. The RTL did not change. Synthesis gave
56,099 cells (56,226 before), and the whole flow to GDS took 5 minutes on
6 threads.

Two items were open after run 016, and both closed without a design change:

- Coverage. The ten branches and 22 lines that were missed all lie in
  ``reduced_count`` and ``operand_width`` of ``replica_tree``, which only
  ``localparam`` declarations call. They run at elaboration and never in
  simulation, so they are left out of coverage with that reason in
  ``signoff/lane_group.toml``. Lines and branches are then at 100%.
- Gate-level ``test=taps`` from random start 3. The bench read two taps of
  each wire before and after the other wires were frozen, about 630 cycles
  apart, and failed when neither had moved. On the synthesized netlist both
  taps of group 0 wire 0 read 528 and 1644 at both moments, although they
  changed in 390 of the 633 cycles between: sign-sign LMS adds nothing in
  three cycles of eight and a settled tap wanders back. The RTL gave the
  same step statistics (37.4% still on the netlist, 38.1% on the RTL) and
  passed all 24 random starts. A wire that is not frozen now gets up to four
  more looks, 60 cycles apart. A copy of the RTL in which wire 0 also froze
  with wire 3 still failed the corrected check in every group.

``signoff run signoff/lane_group.toml -j 6 --record`` then passed
(``SIGNOFF PASS lane_group: 27 passed``, 55 minutes, 7.5 GB). Excerpt:
``runs/excerpts/lane_group_017.txt``.

=========================== ================ ================
sign-off figure             run 016          run 017
=========================== ================ ================
setup slack (SS)            +35.2 ps         +30.4 ps
hold slack (FF)             +10.9 ps         +13.1 ps
clock slew (TT)             40.9 ps          43.9 ps
clock skew                  18.8 ps          16.1 ps
mean clock latency          212 ps           236 ps
power at the workload       51.5 mW          52.2 mW
static drop                 0.74%            0.74% (5.2 mV)
cell area                   9,553.5 um2      9,591.0 um2
coverage, lines / branches  91.7% / 89.5%    100% / 100%
gate-level runs             23 of 24         24 of 24
=========================== ================ ================

The views step measured the mean clock arrival at the partition's registers
at SS as 143.9 ps on the new database, in a session whose clock port has no
driving cell (the hand-measured figure before was 191 ps). The top's tree now
takes that figure (run 111), and the flat timing of run 111 measures the
arrival in place.
