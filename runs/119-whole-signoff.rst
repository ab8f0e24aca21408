==========================================
119: whole sign-off of both levels, passed
==========================================

``make signoff`` ran at commit f8526c8 from a fresh checkout with an empty
``build/``, with ``SIGNOFF_RECORD=--record`` and six jobs. It rebuilt the
partition from synthesis (the same netlist and layout as run 018), wrote its
views, signed it off, built the top on those views (the same layout as run
118's last trial, to the clock balance report) and signed it off, then ran
the project's checks and the hand-off. Every step passed::

   signoff: signoff_lane_group passed in 2926 s
   signoff: signoff_canceller passed in 4745 s
   signoff: flat_timing passed in 107 s
   signoff: summed_drop passed in 20 s
   signoff: handoff passed in 158 s
   14 passed, 0 failed

The whole run took 2 hours 29 minutes, with CI and mutant runs sharing the
machine. The sign-off lines::

   SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================== ================== ==================
figure                     lane_group         canceller
========================== ================== ==================
setup slack, SS            +37.0 ps           +95.8 ps
hold slack, FF             +12.2 ps           +3.5 ps
static IR drop, worst rail 0.74% (5.17 mV)    1.36% (9.51 mV)
clock slew at TT           42.8 ps            29.6 ps
power at the workload      52.58 mW           228.72 mW
die area                   19,213 um2         129,776 um2
mutants, own bench         96.7%, control 95% 93.3%, control 85%
========================== ================== ==================

The partition's mutant figure is from the bench of f8526c8. The bench of
916de2c catches all 30 and all 20 (run 120).

Flat timing on the sign-off runs' netlists and parasitics met in both modes,
with every copy inside the revised budgets (setup +49.6 ps, hold +2.73 ps,
no budget miss). The tightest margins are the AFE sample inputs of
``u_group2`` at FF (+5.4 ps after the partition's mean clock) and its AFE
outputs at SS (+1.6 ps of the top's share). The copies' registers lie
-1.7 to +4.6 ps from the top's at SS and +6.4 to +9.4 ps at FF: with
sign-off's extraction the east pair's clock pins come about 6 ps after the
west pair, which the flow's extraction, on which the balance worked, did not
show.

The summed drop is at most 14.68 mV (2.10% of 0.7 V, VDD at ``u_group3``)
against 21 mV. The top's own drop fell from 2.10% (run 115) to 1.36% with
M7 at 10.368 um. The four-state reset check passed on both final netlists
from X and with the windows off (412 s), and the scan flush passed through
all 20 chains.

The flow against sign-off, at the top: the register paths agree within
6.7 ps (the flow's worst, from ``group_word[1]`` to a PRBS checker, is
+89.1 ps there, and sign-off's +95.8 ps). The flow's worst setup of +81.2 ps
is an AFE symbol output, whose port delay the flow counts from a capture
memory's clock pin with the capture clock derated 5% early, where sign-off
counts from a register 65 ps later on the same tree (+122.2 ps). Hold agrees
within 2.2 ps (+5.7 against +3.5 ps).

The hand-off manifest names the commit with a working tree that is not
clean: the one changed file is ``runs/signoff.csv``, which the record of
this same run had rewritten.

Excerpts: ``runs/excerpts/lane_group_119.txt``,
``runs/excerpts/canceller_119.txt``, ``runs/excerpts/flat_timing_119.txt``
and ``runs/excerpts/signoff_all_119.txt``.
