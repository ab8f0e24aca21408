============================================================
018: partition timed on its own extraction, reset from port
============================================================

The router's extraction gives the timer nothing unless the SPEF is written
and read back, so the partition's final report had timed every path without
wires (setup +97.2 ps, hold -21.0 ps, where sign-off read +30.4 and
+13.1 ps on run 017's layout). ``read_routed_parasitics`` now writes and reads
the extraction at every corner. On run 017's database the flow then read
setup +29.5 ps, hold +13.4 ps and a mean clock arrival of 236.8 ps, against
sign-off's +30.4 ps, +13.1 ps and 236.0 ps. Resistance per layer agrees
within 0.2%, and the flow's capacitance is 8.5% higher, which moves the
slack by under 1.2 ps.

The link reset's input delay no longer takes a reference register (see the
plan, Budget check in flat timing), so the partition was synthesized and laid
out again. The views now come from the flow's own extraction.

============================== ============ ==============
figure                         flow report  sign-off
============================== ============ ==============
setup at SS (ps)               +34.6        +37.0
hold at FF (ps)                +12.2        +12.2
mean clock arrival, SS (ps)    227.5        not reported
============================== ============ ==============

The whole run (``make signoff`` with ``--record``) gave ``SIGNOFF PASS
lane_group`` with 28 checks. Power at the workload is 52.6 mW. The design's
own bench catches 96.7% of the 30 mutants (29), with the row pointer's reset
constant the one survivor. Excerpt: ``runs/excerpts/lane_group_018.txt``.
