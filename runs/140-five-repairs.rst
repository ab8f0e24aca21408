=======================================================================
140: five repairs, laid out at both speed grades and signed off
=======================================================================

Release 1.3 repairs five faults of releases 1.0 to 1.2 (design review D1 to
D5) and lays both speed grades out anew from one RTL. This record covers the
studies behind the repairs, the tests that failed before them, the layout
changes that closure needed, and ``make signoff`` from a fresh clone at
7730c31 (run 140), with a stopped first start (run 139) and the CI run
(run 141).

Replica arithmetic
------------------

A copy of the reference model with ``F`` fraction bits in the coefficient
and a rounded sum ran the clean channel (unit level and ``ref_level`` 4,
Gaussian noise, reset configuration, 32,000 cycles, 120,040 codewords judged
after cycle 2,000). Wrong codewords, summed over the runs:

=============== ======================== ===========================
F               noise 0.5 LSB            noise 1.0 LSB
=============== ======================== ===========================
0 (acc[17:10])  418 and 432 at DENSE 6   not run
2               up to 3 a run at 5 and 6 up to 10 a run at 6
3               0 in 288 runs            11 in 96 runs (step 4 only)
4               0 in 144 runs            6 in 96 runs (step 4 only)
=============== ======================== ===========================

The 288 runs at ``F`` = 3 cover DENSE_TAPS 3 to 6, steps 3 and 4, leak 0,
6 and 15 and six seeds each. Taking the error sign from the unrounded sum
did not help, and a zero error taken as no update made ``F`` = 0 diverge at
DENSE_TAPS 6 with 1 LSB of noise. Three fraction bits meet the rule on the
issue's channel at every accepted DENSE_TAPS, so the design carries
``acc[17:7]``.

The partition then synthesizes to 64,397 cells (56,099 before) with 10,129
scan flops (8,809), and fills 59.0% of its fixed core at the floorplan by the
floorplan check's count (59.6% by the floorplan's own). Synthesis for area
gave 59.2%. The core cannot grow within the locked die-area goal and the
top's frozen pins, so the floorplan check's band of 52% +/- 3% is missed
and listed in ``signoff/pending``. Both partitions route without a marker.

Tests that failed before their repair
-------------------------------------

==== ================================================ ================================ =========
id   test                                             before                           after
==== ================================================ ================================ =========
D1   cross-check case ``clean_channel`` (3 taps)      2 wrong far-end words; every     8 of 8
                                                      case fails the codeword check
D1   ``xcheck-dense-taps`` at 6                       239 wrong far-end words          8 of 8
D1   ``clean-channel-model``                          108 wrong in 683,392             0
D1   bench ``test=cleanchannel +seed=25``             3 of 30,991 words wrong          passed
D2   codeword check of every bench run                all twelve runs fail             passed
D2   bench ``test=idlecodeword +seed=21``             non-codeword at cycle 14802,     passed
                                                      wrong words at 14813 to 14816
D3   bench ``test=retrain +seed=22``                  aligned never read 1             passed
D3   bench ``test=earlyclear +seed=23``               trained with the reset's delays  passed
D4   bench ``test=fabricrelease +seed=24``            ID read 0, write lost, no wait   passed
D5   partition flow check, memory derate              94 hold checks not derated,      passed
                                                      each mode
V1   ``xcheck-dense-taps`` at 4 and 5                 54,545 and 60,626 mismatches     8 of 8
==== ================================================ ================================ =========

"Before" is the previous RTL, model or SDC from ``git show`` copies, with the
new bench. With the repairs the twelve sign-off runs passed in 18.0 s, the
five repair runs in 9.7 s, and ``+test=ahb +seed=1``, which had failed on a
training restart's two real bit errors, passed.

Layout
------

**Outline and pins.** Both grades take the released partition core (2,055
sites by 621 rows). The top's pins come from ``flow/canceller/frozen_pins.txt``,
generated from release 1.1's top rebuilt at 716aafb: its partition DEF
rebuilt to the signed-off d41658ec and its top DEF to 793504f9, and the
table equals the PINS section of that final DEF. With the released
floorplan the pin stage reproduces the table, and with one AFE pin moved by
a track in a copy of the table it stops on that pin.

**AFE hold.** The first top on the repaired partitions read -4.2 ps at FF on
the AFE samples before its clock balance and +1.6 ps after. The
partition's repairs now take the samples 15 ps early. The partitions came
out of the flow at +26.2 / +13.7 ps (4.25 GBd) and +40.9 / +12.9 ps
(4.5 GBd).

**Top hold after the balance.** On extracted routes the balanced 4.25 GBd
top held -11.7 ps (TNS -124.5 ps) on port-to-register paths (``scan_in``
into the capture buffer's write flop, ``adapter_tx_data`` into the encoder),
which a route-stage margin of 25 ps did not move. The new hold_repair stage
added 55 buffers on 97 nets, for +12.1 ps and setup unchanged at +57.8 ps
(4.5 GBd: 24 buffers, +12.6 ps).

Run 139, stopped
----------------

``make signoff`` at 75261a0 built all four layouts. Both partition sign-offs
passed 27 checks and failed ``mutants``: the sign-off could not build the
cross-check bench as an extra bench, since it set the partition's
``DENSE_TAPS`` (PINNOTFOUND). An independent review of the repairs found
V1 meanwhile. 7730c31 widened the tree and removed the parameter, and the
run was stopped in the top's sign-off.

Run 140
-------

``make signoff`` ran at 7730c31 in a fresh clone with an empty ``build/``
and ``SIGNOFF_RECORD=--record``, at the default thread counts. It passed 36
of its 39 steps in 6,171 s; the step lines, verdicts, flat timing and drop
are in ``runs/excerpts/signoff_all_140.txt``::

   SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lane_group_4g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS canceller_4g5: 30 passed; not applicable: antenna, rebuilt, faults, record

The three failed steps are the 4.25 GBd top's sign-off and the drop and
hand-off steps that read it. A CI run started beside it at 16:10 compiled
several copies of the bench at once, memory ran out at 16:15, and the
kernel killed the sign-off's process (7.5 GB). The CI run was stopped. The
top's sign-off then ran again on the same layout, alone, with ``--record``
(30 minutes), and the steps that read it passed after it: the reset check
of its final netlist, flat timing with its fault case, the summed drop and
``make handoff``. Every other step passed in the run itself, the bench's
long runs (``test=leak15``, the saturation run, the five repair runs) and
the cross-check at DENSE_TAPS 4, 5 and 6 among them.

============================== ================== ===================
figure                         4.25 GBd           4.5 GBd
============================== ================== ===================
partition setup / hold, ps     +35.4 / +13.2      +49.9 / +11.9
top setup / hold, ps           +66.8 / +13.1      +87.3 / +12.9
flat setup / hold, ps          +33.46 / +13.10    +54.23 / +11.90
budget misses                  0                  0
partition / top drop           0.739% / 1.50%     0.765% / 1.60%
summed drop, worst             15.70 mV           16.55 mV
power, partition / block       58.19 / 251.23 mW  61.86 / 266.53 mW
top coverage, lines / branches 96.3% / 96.0%      96.3% / 96.0%
top mutants, all / control     90% / 95%          90% / 90%
============================== ================== ===================

Against release 1.2 (run 134) the grade's flat setup fell from +64.18 to
+54.23 ps and its hold rose from +0.79 to +11.90 ps; the power estimate rose
by 11%, with the wider trees. The final DEFs are, by their sha256's first 16
digits: partition be9f5a3f5004e8cd and 798029e6a5eb5df2, top
dd553b07f442465c and cda8bc37fca889ed (4.25 and 4.5 GBd). The partitions'
flow figures equal those of the same layouts built in the working tree at
4 threads (+26.2 / +13.7 ps and +40.9 / +12.9 ps).

Review of the repairs
---------------------

A review worked cases through the repairs in simulation. V1 (the tree's
offset at DENSE_TAPS 4 and 5) is mended. V2, two dies that train each other,
is stated in the interface specification: a far end that stops its PRBS 20
link cycles before this die's fall leaves it untrained. V3 is open:
after a fabric reset alone the reset file is copied into the link while
``trained`` stays set, so ``adapter_rx_valid`` stays high over wrong words
(41 in a scratch run); it predates these repairs.

Mutants
-------

The partition's own draw left survivor 94, ``write_pointer`` resetting to 1,
which reads one row not written since reset, once. ``make
mutant-row-pointer`` runs a model case with both windows on from a reset on
the design (passes) and on a copy with the mutant (519 mismatches). The
top's draw, which reads the partition's RTL too, left survivors 3, 16, 25
and 96. 16, 25 and 96 are the survivors of release 1.1's draw, each with its
proof or run. 3 is new: bit 2 of one product's triple select in one tree of
``u_group1`` stuck at 1, which adds half an LSB before the rounding. With
that fault in every tree the cross-check fails all 8 cases; the single tree
of the draw has no test of its own.

The model keeps window rows through a reset by the cycle modulo 256 and does
not apply the rule that rows not written since reset read as ``00``; the
mutant case stays clear of it, and the model is not changed in this pass.

Run 141, CI
-----------

CI ran in a fresh clone of 5bf9cfe with an empty HOME, alone on the
machine: 40 of 40 steps passed in 1,041 s (``runs/excerpts/ci_141.txt``).
Two earlier starts beside run 140 were stopped: the first when its memory
use killed the top's sign-off, the second, started with a raised
out-of-memory score, when free memory fell to zero. Before 5bf9cfe, the
steps run one by one showed the top's floorplan fault case failing to move
a pin that the frozen table makes FIXED, which 5bf9cfe mends.

