==================================================
117: top clock balance, router repair and AFE ports
==================================================

The top was laid out against run 018's views five times in this pass, each
judged by flat timing on the flow's own extraction of both levels (the flow
agrees with sign-off to about 1 ps at the partition). The sign-off run of the
last layout had not ended when this record was written.

- **LVT tree at the top.** With RVT buffers the top's branch grew 1.82 times
  from FF to SS and the partition's insertion 1.67 times, so the top's
  registers, level at SS, ran 14 ps ahead at FF. With the partition's LVT
  buffers the routed lead was off by +0.3 ps at SS and 0.0 ps at FF before
  any balance.
- **Clock balance.** A stage after routing measures the lead on the routed
  extraction at SS and FF against the views' insertion (227.5 and 135.8 ps)
  and swaps the threshold flavour of the delay chain. It replaces the measured
  correction of 20.1 ps. The last layout left it at +3.8 ps (SS) and -2.9 ps
  (FF); the coarse loop of the tree step had left -15 ps.
- **Noise cures off.** The route stage added 1 repair buffer instead of 795.
- **Link reset.** With its bound counted from the port, the top's reset tree
  grew to 472 ps; a bound of 350 ps to the partition pins holds its share.
- **AFE ports.** Holding the symbol buffers at BUFx6f met the AFE outputs. The
  sample ports still take hold buffers in the route stage, whose estimate
  reads those paths about 17 ps worse than extraction and flat timing do.
  Keeping them out of hold repair left flat hold at -4.5 ps, so it was undone.

============================= ============== ============== =============
flat, flow extraction         first layout   reset share    last layout
============================= ============== ============== =============
setup, func SS (ps)           +45.3          +45.3          +45.3
hold, func FF (ps)            +7.6           +3.1           +5.7
budget misses                 21             14             12
AFE inputs, SS arrival (ps)   -28 to -41     -4 to -6       -32 to -75
AFE outputs, SS required (ps) -15 to -18     -13 to -18     met
============================= ============== ============== =============

The 12 misses of the last layout are the AFE inputs at every copy and, in
shift mode, the AFE and scan outputs, where the revised set leaves the top no
share (partition outputs 4,000 ps outside, the same as the top's own ports).
Excerpts: ``runs/excerpts/flat_timing_117_flow.txt`` and
``runs/excerpts/canceller_117_clock_balance.txt``.
