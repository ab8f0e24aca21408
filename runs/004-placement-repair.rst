===========================================
004: setup repair and the scan enable delay
===========================================

With setup repair at placement (run 004) the worst slack rose to -29.3 ps,
but the repair had spent its last rounds on one endpoint that no functional
path reaches, the test enable of a clock gate
(``g_window_gate[0].u_gate.u_icg/SE``, at -26.3 ps when the repair ended; the
repair's log lines are kept with the tools' log excerpts).

The flow times the scan enable so that the chain hops get hold repair, and
the first constraints gave ``scan_en`` the 565 ps of a north input. Its
buffer tree to the test enables of the clock gates then had to close inside
the rest of a functional period, which no mode asks for: in functional mode
the enable is held at 0, and in shift mode it has 10 ns. The flow now gives
it an input delay of 0, so that the whole period is left to its tree, and
sign-off's modes still hold it by case analysis.

=================== ========== ============ ==========
placed, SS          run 003    run 004      run 005
=================== ========== ============ ==========
setup repair        no         yes          yes
scan_en delay       565 ps     565 ps       0 ps
setup WNS           -98.8 ps   -29.3 ps     +11.0 ps
setup TNS           -2014.6 ps -945.6 ps    0.0 ps
hold worst          +2.9 ps    +2.9 ps      +3.0 ps
cell area           11,625 um2 11,651 um2   11,589 um2
SLVT share          12.3%      11.0%        11.2%
=================== ========== ============ ==========

In run 005 the worst path is still a replica tree's first carry-save stage,
from ``u_symbol_history.product_row[1][24]`` through five buffers and
inverters, the product select (AO32, XOR2), four full adders (FAx1, 48 to
134 ps each) and an XNOR2, INV and AO33 into
``g_wire[3].u_replica.g_ui[2].u_tree.first_sum[3]``, at +11.0 ps. The next
ones are the same stage in other trees at +21 to +25 ps. The full adders take
about half of the period there, so this stage is where a clock tree's skew
will show first.

These figures rest on an ideal clock and on the memories' typical view, so
they are estimates. Global placement with both repairs took 36 s and the
whole layout through detailed placement under a minute on 6 threads. Neither
routing nor hold at the fast corner was run.
