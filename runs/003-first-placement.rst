==========================================
003: first placement, without setup repair
==========================================

The first run through detailed placement used timing-driven global placement
and electrical repair only. At the SS corner with 5% OCV, 30 ps uncertainty
and an ideal clock it read::

   setup WNS -98.8 ps, TNS -2014.6 ps
   hold worst 2.9 ps, TNS 0.0 ps
   core 22149.8 um2, cells 11624.9 um2, macros 561.8 um2, utilization 55.0%

The worst path runs from ``u_symbol_history.product_row[1][38]`` through a
chain of six buffers and inverters (fanout 13, 11 and 11, one BUFx3 of the
slew repair at 100 ps), the product select (AO32 and XOR2), four full adders
and two gates into ``g_wire[1].u_replica.g_ui[3].u_tree.first_sum[9]``. All of
the 40 worst endpoints are ``first_sum`` and ``first_carry`` registers of the
replica trees.

The timing-driven placer sizes and buffers only while it places. We added a
setup repair against the ideal clock after the electrical repair, in the
global placement stage (run 004).
