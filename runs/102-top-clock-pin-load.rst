========================================
102: partition clock pin load at the top
========================================

The first top clock tree (run 102) gave a setup WNS of -1254.8 ps and a hold
WNS of -1246.6 ps, and hold repair stopped after 2,896 buffers. The
partition's placement views were written before its clock tree, so its
``link_clk`` pin carried the whole unbuilt clock net::

  pin("link_clk") {
    clock : true;
    capacitance : 3615.1106;

No top buffer drives 3.6 pF. Each leaf buffer (BUFx24) reached a slew of
3.0 ns, against a limit of 320 ps::

  u_group1/link_clk   320.00 3315.52 -2995.52 (VIOLATED)
  clock_leaf1/Y       320.00 3039.37 -2719.37 (VIOLATED)

For views of that kind the flow now makes a copy of the slow view with the
pin load of a clock root buffer (BUFx16f, 2.18 fF), which the clock tree and
routing steps use (``LANE_GROUP_TREE_LIB``). The partition's routed views
give 1.16 fF at that pin and are used as they are.

============================= ============== ==============
clock tree, SS                run 102        run 103
============================= ============== ==============
partition pin load            3,615 fF       2.18 fF
setup WNS                     -1254.8 ps     +20.8 ps
hold worst                    -1246.6 ps     +20.2 ps
hold buffers                  2,896          21
partition pin spread          not measured   0.5 ps
============================= ============== ==============

Run 103 led the partition pins by 157.3 ps against an aim of 0, because the
placement views have an ideal clock inside. Neither run was checked at FF.
