===================================================================================
150: a zero error moves no tap, rounded coefficients, leak every 32 cycles
===================================================================================

Release 1.6 mends design review V10: with both floating windows on, or after
runs of one adapter word of 1,000 to 4,000 cycles, release 1.5 decided valid
words wrong on a clean channel at its reset configuration and at entries of
the step table down to step 0. The partition's LMS changes in three places,
so both levels are laid out anew at both speed grades. This record covers
the cause, the mend and the review that shaped it, the tests that failed
before, the development layouts (run 148), a first ``make signoff`` whose
4.25 GBd partition missed its drop limit (run 149), the power grid change
that followed, ``make signoff`` from a fresh clone (run 150) and what was
not checked.

Cause
-----

On a clean channel about nine whole-LSB residuals in ten sit exactly on
their target, and release 1.5 gave a zero error the sign +1. While the
adapter repeats one word, every tap of a wire sees the same symbol signs
in every cycle, so those +1 signs pushed the taps the same way in most
cycles. The part of that push that the word shows in its own replica is
pulled back; the rest, tap combinations that cancel for that word, grew
without bound and reached the replica once the words changed. A word hides
such a combination when ``X S^T`` is singular for one of the wires (``X``
the levels and ``S`` the signs under the taps in the four UIs), about one
random word in 60.

In the reference model, 394 cycles of adapter word 0x5_CFCE_8787 at
DENSE_TAPS 3, step 3, ``ref_level`` 8 and windows at 20 and 24 took every
own-wire dense tap and window tap to about -1.3 LSB and decided 13 words
wrong in the 2,000 random cycles after it; 4,000 cycles took them to
-13.5 LSB with 5,830 of 24,000 words wrong.

The mend
--------

A zero error now moves no tap (``e`` is -1, 0 or +1). That alone removed
the push, but two effects remained in runs of 100,000 cycles of blind
words: the noise still moves the hidden combinations as a random walk, and
the rounding of the residual and other small offsets that the word cannot
correct give a mean error of about 0.01 along the blind direction, which
drifted taps by several LSB at step 4 and decided words wrong after the
run. A leak holds both, and it has to act far more often than release 1.5's
leak every 8,192 cycles: the leak interval is now ``2^(cfg_leak + 3)``
cycles on an 18-bit counter.

The first choice was a leak every 16 cycles. An independent review of that
design (V11 to V15) showed that with the leak holding accumulators within a
few units of zero, cut coefficients switched every tap of a wire between 0
and -1/32 LSB in the same cycle, which decided words wrong at ``ref_level``
2, step 0 and DENSE_TAPS 5 and 6 (the model's ``--verify`` of that design
agreed: 87 wrong codewords at DENSE_TAPS 6 and 3 at DENSE_TAPS 5), and that
the leak also pulled the hidden echo taps of a channel with echo far enough
to decide 3 words wrong after a 20,000-cycle run at step 3. The coefficient
is now ``acc[17:7]`` rounded by ``acc[6]``, and the leak resets to 2, every
32 cycles. The review's failing runs, again on the release's model:

========================================================= ============ ===========
run (the review's own runner and seeds)                   leak 16, cut leak 32,
                                                                       rounded
========================================================= ============ ===========
DENSE_TAPS 6, ref_level 2, step 0, 0x0000_0000_06DB,      143 wrong    0
50,000 cycles (seed 600)
DENSE_TAPS 6, ref_level 10, step 4, windows 22 and 259,   1 and 2      0 and 0
0x0000_0000_06DB (seeds 633 and 804)
DENSE_TAPS 3, ref_level 6, step 4, windows 20 and 511,    1            0
neighbour word (seed 807)
echo channel, step 3, 20,000 cycles of 0x0000_0000_06DB   3            0
(seed 901)
========================================================= ============ ===========

The rounded coefficients with a leak every 16 cycles still gave 3 wrong
words in the last run, which is why the reset is 2 and not 1.

In the model on a clean channel, runs of blind words of 100,000 cycles at
the reset configuration and at the table's largest and smallest steps,
DENSE_TAPS 3 and 6 and the windows off and on, left no accumulator above
0.27 LSB and decided no word wrong (48 runs). Over eight seeds on the cases'
echo and NEXT channels, the leak moved the settled taps by 0.001 to 0.002
LSB toward zero on average, and the first 2,000 cycles decided 20 and 561
words wrong against 19 and 545 with the leak off. On the cases' echo channel
the common value of the own-wire taps at delay 1 runs to the end of its
range with random words in both releases and with or without the leak,
pushed by the AFE's rounding of a 0.25 LSB cross echo, which follows the
codeword's parity. No decision went wrong from it in 228,000 codewords; the
design review lists it after its table.

Tests that failed before the mend
---------------------------------

"Before" is release 1.5 (8e892fb) with the new tests.

============================================== ===================================== ==================
test                                           before                                after
============================================== ===================================== ==================
bench ``test=longruns`` (reset configuration,  13 of 120 seeds with wrong valid      120 of 120 pass;
both windows on at drawn delays)               words, seed 29 among them; 3 of 40    seed 29 in
                                               with delays 24 and 35                 ``bench-long``
cross-check case ``long_runs``                 6,154 wrong far-end words of 21,760,  passes at
(``long-runs-previous-negative``)              model and RTL in step                 DENSE_TAPS 3 to 6
``repeated-words-model`` with long runs        42,591 wrong codewords (blind words,  0 wrong of
                                               windows on)                           6,718,224
============================================== ===================================== ==================

Every wrong word of the bench on release 1.5 came in the random words after
a run, never within one. ``long-runs-previous-negative`` needs release 1.5
in the clone's history, so it ran by hand and is not part of CI or ``make
signoff``.

Run 148, development layouts
----------------------------

Both grades were built to GDS in the working tree twice, at the default
thread count. The first build had the zero error and the leak every 16
cycles with cut coefficients (65,558 cells; partition +34.6 / +12.4 ps at
4.25 GBd and +40.2 / +7.5 ps at 4.5 GBd); its partition sign-offs were
stopped when the review changed the design. The second had release 1.6's
RTL with the coefficient's rounding written as one expression (67,246
cells, 10,143 flops):

=================================== ============== ==============
figure                              4.25 GBd       4.5 GBd
=================================== ============== ==============
partition setup / hold, ps          +28.4 / +13.1  +34.0 / +12.8
utilization at the floorplan        61.5%          61.4%
routed utilization                  64.7%          65.3%
top setup, flow's report, ps        +45.2          +27.9
=================================== ============== ==============

Run 149
-------

``make signoff`` ran at 6a35be5 in a fresh clone beside the lock. The 4.5
GBd partition gave SIGNOFF PASS (28 checks). The 4.25 GBd partition failed
one::

   FAIL  ir           1 of 2 items passed, 2432 s
           fail drop/VSS: 0.90571 % (at most 0.8), 6.34 mV at clkbuf_memory_0 (101.304, 166.86)

Release 1.5 stood at 0.78% at the same buffer (run 146). The worst cells
lie in the rows between the last regular M5 strap (x = 98.58 um) and the
west edge of the memories' halo (x = 102.61 um), which are fed from their
west end only; the partition's power in that run was 59.3 mW. The run was
stopped during the 4.25 GBd top's sign-off, because the fix lays both
partitions out anew.

The power grid now adds one M5 pair over the full height, 0.3 um west of
the halo (at 101.998 um), placed by a query of the memories. The sign-off's
own drop script, run by hand with run 149's instance currents, gives:

=============================== ============ ============
layout                          worst cell   worst node
=============================== ============ ============
run 149's 4.25 GBd partition    6.34 mV      6.34 mV (0.91%)
with the pair (scratch build)   2.81 mV      5.11 mV (0.73%), the memory
=============================== ============ ============

The scratch build routed with no violation and closed at +32.3 ps setup and
+12.9 ps hold.

Run 150
-------

``make signoff`` ran at d3f685d in a fresh clone beside the lock, with an
empty ``build/`` and ``SIGNOFF_RECORD=--record``, at the default thread
counts. It passed 41 of its 42 steps in 9,247 s; flat timing at 4.25 GBd
failed on three budget misses. The step lines, verdicts, flat timing and
drop are in
``runs/excerpts/signoff_all_150.txt``::

   SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lane_group_4g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS canceller_4g5: 30 passed; not applicable: antenna, rebuilt, faults, record

   result: VIOLATED, worst setup slack 44.44 ps (func_SS), worst hold slack 11.90 ps (func_FF), 3 budget misses
     func_SS u_group0 afe_out required -0.5 ps
     func_SS u_group1 afe_out required -4.6 ps
     func_SS u_group2 afe_out required -0.5 ps
   result: met, worst setup slack 53.64 ps (func_SS), worst hold slack 12.06 ps (func_FF), 0 budget misses

============================== ================== ==================== ====================
figure                         release 1.5 (146)  4.25 GBd             4.5 GBd
============================== ================== ==================== ====================
partition cells, synthesized   63,819             68,731               68,665
partition setup / hold, ps     +49.3 / +9.9       +39.2 / +11.9        +51.0 / +9.7
top setup / hold, ps           +67.5 / +13.1      +102.3 / +12.1       +65.5 / +12.1
flat setup / hold, ps          +43.03 / +9.96     +44.44 / +11.90      +53.64 / +12.06
budget misses                  0                  3 (afe_out)          0
partition drop, worst          0.78% (VSS)        0.738% (VDD)         0.767% (VDD)
top drop                       1.533%             1.538%               1.632%
summed drop, worst             16.13 mV           15.93 mV             16.80 mV
power, partition / block       59.33 / 255.71 mW  59.50 / 256.30 mW    63.16 / 271.83 mW
utilization at the floorplan   58.7%              61.3%                61.3%
partition mutants, all / ctrl  100% / 95%         96.7% / 95%          96.7% / 95%
top mutants, all / control     90% / 95%          90% / 95%            90% / 95%
============================== ================== ==================== ====================

The partitions' worst drop is now at the upper memory itself, whose supply
bars the M5 straps over it feed. Their mutant draws leave survivor 94, as
before, and survivor 6: the AND of the leak counter's 18 bits for setting
15 stuck at 0, so that setting 15 never leaks. It is the fault that ``make
bench-leak15-fault`` injects into group 2, on which ``test=leak15`` fails
(run by hand in the working tree at d3f685d: 40 messages on group 2
alone); ``test=leak15`` itself passed in this run's long bench runs.

The 4.25 GBd top's draw leaves survivors 16 and 96, as before (``make
proof-capture-wire``, ``make proof-leak-counter``, whose bit 17 mutant
stays equal with the 18-bit counter), and two new ones, which have no test
of their own:

- 23: bit 7 of the leak counter inverted at the AND for setting 15 in
  ``u_group0``, so that group 0's first leak at setting 15 comes 128
  cycles early. ``test=leak15`` reads only group 1's tap in the last 200
  cycles before the leak, so it cannot see this.
- 24: ``all_locked`` stuck at 1 at the deskew, so that it measures lags
  before every checker has locked. The ``silent`` run caught it in the
  draws of releases 1.4 and 1.5, through words that the echo gave every
  group alike while the far end was silent. With release 1.6's LMS the
  run at its seed 8 no longer sees it. A trial version of the run with a
  quiet first phase (taps frozen, no echo, no noise) failed on it at 4 of
  6 seeds, but always in its second phase and never through the new
  checks, so it was not kept.

The 4.5 GBd top's draw leaves 3 (bit 2 of one product's magnitude stuck at
1 in one tree, as in release 1.5), 16, 23 and 96. All four levels are new;
their final DEFs begin 5993f19b95ca0679, e1c698750a69fc91, f7902fde83906ffe
and b6d43d695441dfa2 (sha256, partition then top, 4.25 then 4.5 GBd).

The flat-timing budget misses are on the top's side of the ``afe_out``
boundary of three copies, 0.5 to 4.6 ps, while the paths keep +102 to
+107 ps of slack. Release 1.5 met every budget (run 146), and the cause was
not traced in this pass; the miss stands in ``signoff/pending``.

Not run
-------

CI was not run in a fresh clone in this pass. Its steps ran one by one in
the working tree: the cross-check at DENSE_TAPS 3 to 6, the clean-channel
and repeated-word checks with the step 6 negative, the bench's twelve runs
and long runs, ``bench-leak15-fault``, the leak counter proofs and their
negatives, and the partition's early sign-off on run 150's placement
(PASS, 5 checks). ``signoff run --release`` was not run.
``long-runs-previous-negative`` needs release 1.5 in the clone's history
and ran by hand. The step table's ``--study`` was not run again.

The released coefficient rounding adds the round bit to ``acc[17:7]``. Run
148's form of the same rounding, a select between the coefficient and its
increment, synthesized to 1,487 fewer cells (67,246 against 68,733 in the
flow's count); the released form stays, since run 150 lays it out.
