====================================
014: first whole sign-off and fixes
====================================

The first whole sign-off run on the routed partition (run 014) passed
slack, electrical, placement, routing, DRC and LVS, and failed on four
causes.

Clock slew. ``clocks`` read 98.3 ps at TT against the limit of 60 ps, at
100 of 8,811 register clock pins::

   fail slew/func/TT: 98.34 ps (at most 60), u_symbol_history.history[8][33]$_SDFF_PP0_/CLK; 100 of 8811 pins over

The 100 pins were exactly the flops of the two leaves on which the memory
clock pins had been hung. The four pins add 25 fF each, so those leaves
carried 81 to 88 fF. The memories now get a BUFx8 each, driven from the net
above the nearest leaf, and the leaves keep their own load.

Tie net on ``scan_out[0]``. ``structure`` found drivers that can fight on
``scan_out[0]``, and ``equiv`` and ``rtl`` found the memory input
``wmask_in[32]`` different from the synthesized netlist::

   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   fail macros: 1 of 292 macro inputs differ from the synthesised netlist: g_window[0].u_window.u_memory.u_macro/wmask_in[32]

Synthesis drove each scan output through a buffer from the constant-low net
that also feeds the memories' unused data and mask bits. Removing that
buffer at the floorplan left the constant net named ``scan_out[0]``. The
stitch took the port off it but kept the net, with its name, for the
memory loads, so a reader of the DEF joined it to the port again. The stitch
now renames a tie net that it must keep. The 34 undecided ``rtl`` registers
lay behind that memory input.

Bench. Every check that runs the top's bench stopped with
``Cannot find file containing module: 'fakeram_256x64'``, because the
partition's sign-off configuration named only the window memory's model.
It now names the capture memory's model as well.

Run 015 carried all three fixes.

======================== ================= =================
sign-off                 run 014           run 015
======================== ================= =================
setup slack, SS          +39.4 ps          +35.2 ps
hold slack, FF           +10.7 ps          +10.9 ps
clock slew, TT           98.3 ps           40.9 ps
clock skew               38.2 ps           18.8 ps
mean latency, SS         212 ps            212 ps
structure, equiv         failed            passed
bench                    did not build     passed
======================== ================= =================

Global routing in run 015 left one M2 gcell edge one track over the
capacity that the 25% adjustment leaves (the router still had free tracks
there), and the detailed route closed with no marker. We did not route it
again for that.

The whole sign-off run on run 015 then ended ``SIGNOFF FAIL`` with 24
checks passed. Every layout and timing check passed: slack, electrical,
clocks, corners, placement (54.8% utilization), routing (no marker), DRC,
LVS, grid, macros, equivalence and the RTL check. The workload drew
51.5 mW and the static drop was 5.17 mV (0.74%, limit 1.0%). The four
failures are outside the layout:

======== ===========================================================
check    figure
======== ===========================================================
coverage branches 89.5% (at least 90), ``replica_tree.sv`` lines 73 to 77
         among the ten not covered
mutants  21 of 30 caught, 70% (at least 85)
gatesim  0 of 24 runs passed. Runs from all-ones flops stop on the window
         memory model's assertion (read and write meet on row 127), on
         the synthesized netlist as on the final one, and the ``taps``
         run from a random start reports no tap moved on wire 0
record   ``runs/signoff.csv`` has no row for the partition, because the
         run was not made with ``--record``
======== ===========================================================

The run took 36 minutes, alongside the top's own sign-off. Figures on paths
through the window memories rest on their typical view and are estimates.

Run 016 repeated the whole run with ``--record`` on the same layout, after
the memory model's collision check was made to start after the first edge
without a read and the bench gained ``test=taps``. Gate-level simulation then
passed 23 of 24 runs. The one failure is ``test=taps`` on the synthesized
netlist from random start 3::

   ERROR at 47991000 ps: group 0 wire 0: no tap moved while only wire 3 is frozen

Its cause is not found yet. Branch coverage stayed at 89.5%. The recorded
figures are in ``runs/signoff.csv``.
