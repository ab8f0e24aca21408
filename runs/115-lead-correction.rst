==================================================
115 and 116: the top's clock lead corrected
==================================================

Flat timing of run 113 (run 114) failed by 9.3 ps of setup and 6.1 ps of
hold, because the partitions' registers were clocked 29 ps after the top's.
Two measured errors made up most of it:

- The top's clock step estimates the lead with placement parasitics. It
  stopped at 217.6 ps, 9.3 ps short of its 226.9 ps aim, and sign-off's
  parasitics put the same lead at 202.0 ps, 15.6 ps lower.
- Behind the top's leaf buffer the partition's registers sit 231.4 ps after
  its clock pin, 4.5 ps more than its views' 226.9 ps.

The balance now aims at the views' insertion plus the sum of the two
(``CLOCK_LEAD_CORRECTION_PS`` = 20.1). Only the top was rebuilt; the
partition and its views are those of run 017. The balance added a third
delay buffer and stopped at a lead of 249.3 ps against its 247.0 ps aim.

``make flat-timing`` on the new top (run 116) met timing in all four
sessions, and paths inside each copy kept the partition's own slack::

  func_SS  setup    4.28  link_rst_n -> u_group0/u_reset_synchronizer.stage2$_DFF_PN0_/RESETN
  func_FF  hold    11.49  u_readback_crossing.coef_arrival[36]$_SDFF_PP0_/QN -> u_codeword_encoder.symbol[19]$_SDFF_PP0_/SI

  level      registers   at pin    early     late     mean insertion
  top             2017        -    454.4    522.7    488.6         -
  u_group0        8811    247.4    444.7    512.4    478.6     231.2

The top's registers now sit 7 to 10 ps after the partitions'. The smallest
boundary slack at SS is the link reset's bound (+4.3 ps at ``u_group0``);
the next are the AFE outputs (+78.2 ps). Excerpt:
``runs/excerpts/flat_timing_116.txt``.

======================== ========== ==========
figure                   run 114    run 116
======================== ========== ==========
flat setup (SS)          -9.30 ps   +4.28 ps
flat hold (FF)           -6.05 ps   +11.49 ps
top registers, mean      453.9 ps   488.6 ps
partition registers      481 to     479 to
                         485 ps     482 ps
======================== ========== ==========

The top's whole sign-off of this layout (run 115, ``-j 12 --record``,
49 minutes, 14.4 GB) gave the same verdict as run 113::

  SIGNOFF OPEN canceller (not signed off): 28 passed; open: ir

with setup +115.5 ps at SS, hold +11.5 ps at FF, clock slew 23.1 ps, DRC on
all 266 windows and LVS clean, and the drop at u_group3's terminal again
2.10% (14.7 mV), which stays a pending tool item. Excerpt:
``runs/excerpts/canceller_115.txt``. The scan flush of all 20 chains, the
top's floorplan check and the summed drop (worst 19.8 of 21 mV) pass on this
layout.

The correction is a measured offset, not a model of its causes. It holds for
this partition and this top; a new partition or a changed tree needs a new
flat run to confirm it.
