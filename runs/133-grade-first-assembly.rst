==========================================================
133: the 4.5 GBd grade's first assembly (first budget set)
==========================================================

The first build of both grade levels at 0.888 ns, against the first budget
set (plan, "Budgets of the grade"), at commits e1b5e9b (partition) and
eb8cefa (top, after the pin fix below). Neither level changed anything but
the period, the budgets and the fixed outlines: synthesis, placement, tree
and routing ran with release 1.0's settings. The builds ran at 8 threads
(partition) and 6 (top), so they are not the ones that ``make signoff``
repeats; the revised set rebuilt both (run 134).

Synthesis and placement
-----------------------

The partition synthesized to 56,808 cells (release 1.0: 56,099; the limit
is 58,000 x 1.5), 8.9% SLVT. At the released core of 2,055 sites by 621
rows it fills 52.2% at the floorplan (outline report) and 55.8% when
routed. The top synthesized to 10,572 standard cells (limit 22,000 x 1.5).

Placed timing at SS with scan flops, clock gates, 5% OCV and 30 ps
uncertainty, ideal clocks, worst setup slack by interface (ps;
``scripts/interface_timing.tcl``, first budget set; the top before the pin
fix below)::

   partition: afe_in 310.9  tx_symbol 202.9  cfg 92.4  coef_index 175.7
              scan_in 207.5  link_rst_n 407.3  afe_out 118.1  coef_value 82.5
              rx_data 62.3  capture_data 49.5  scan_out 127.5  register 20.0
   top:       afe_in 283.0  adapter_in 55.2  ahb_in 310.2  scan_in 48.3
              afe_out 118.5  adapter_out 151.2  ahb_out 358.1  scan_out 15.4
              to_partitions 46.2  from_partitions 9.9  register 1.3

Both levels met at placement, the partition's register paths by 20 ps and
the top's by 1.3 ps. After the tree and routing the flow gave the partition
+39.3 ps setup and +10.6 ps hold, and the top +51.7 ps and +11.2 ps after
the clock balance.

Partition sign-off
------------------

``signoff run signoff/lane_group_4g5.toml``: 28 checks passed, and the
record check failed because ``runs/signoff.csv`` had no row for the new
name yet (``SIGNOFF FAIL``, record only). Figures: setup +45.3 ps at SS,
hold +11.1 ps at FF, static drop 0.768% (limit 1.0%), 55.15 mW at the
workload (estimate: memory models), clock slew 41.6 ps at TT, mutants 100%
and 100%, coverage 100% and 100%.

Top: the pins moved
-------------------

The first top build placed its pins as release 1.0's flow does, from the
new netlist, and the top's sign-off failed its frozen check against release
1.1's routed top: 157 pins moved (adapter, AHB and scan pins that the pin
placer spreads by the logic) and 100 changed their order. The grade's pin
stage now copies every signal pin's layer, place and size from the released
top (commit eb8cefa), and the next build matched release 1.1's 741 signal
pins exactly.

The top's sign-off on that build passed 27 checks, among them frozen,
slack (setup +57.4 ps at SS, hold +8.5 ps at FF), clocks, electrical, ir,
power and gatesim. It was stopped in its DRC step to free memory for the
revised runs; its levels and record checks would have failed on the
partition's report above.

Flat timing and the revision
----------------------------

``make GRADE=4g5 flat-timing`` on both sign-off runs met with no budget
miss: setup +48.80 ps at SS (inside ``u_group3``), hold +9.32 ps at FF
(``afe_rx_sample[319]`` into ``u_group3``). The report is
``runs/excerpts/flat_timing_4g5_first.txt``, and the shares it measured are
tabled in the plan ("Revision from the first assembly"). The top kept 7 ps
of its share on ``scan_in`` of ``u_group3`` and 1 ps on the AFE symbols,
under the 20 ps that the plan asks, while the partition kept 48 ps or more
on every interface. The revision (commit e752392) gives the top 20 ps more
on north inputs (532 to 552 ps) and 10 ps and 20 ps more on the AFE samples
and symbols (both 380 ps).

========================== ============== ================
figure                     release 1.1    run 133 (grade)
========================== ============== ================
link period                0.941 ns       0.888 ns
partition setup / hold     +37.0 / +12.2  +45.3 / +11.1
top setup / hold           +36.8 / +5.2   +57.4 / +8.5
flat setup / hold          +36.33 / +4.35 +48.80 / +9.32
partition drop             0.74%          0.768%
partition power            52.58 mW       55.15 mW
========================== ============== ================
