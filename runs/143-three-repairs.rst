==========================================================================
143: three repairs of release 1.3, the top laid out anew, every level PASS
==========================================================================

Release 1.4 repairs three faults of release 1.3 in the top's RTL (design
review V2 to V4) and lays the top out anew at both speed grades. The
partition's RTL, constraints and scripts do not change. This record covers
the model study behind the step, the tests that failed before each repair,
a stopped first start of ``make signoff`` (run 142), ``make signoff`` from a
fresh clone at 5c2702b (run 143) and the CI run (run 144).

Repeated words and the step
---------------------------

At the old reset step of 4 on a clean channel (unit level and
``ref_level`` 8, 0.3 LSB of noise, leak 6), with random adapter words for
2,000 cycles after reset and then runs of 40 to 400 cycles of repeated
words between 100 to 400 cycles of random ones, the reference model decided
wrong codewords at every DENSE_TAPS with runs of word 0 (430, 1,000, 1,488
and 2,520 in 144,000 at DENSE_TAPS 3 to 6), and at DENSE_TAPS 5 and 6 also
with a random constant word (28 and 190).

A scratch copy of the model tried gating a tap's update in the cycles in
which its aggressor's signs over the tap span were all equal (unit levels 4
and 8, DENSE_TAPS 3 and 6, two seeds, 20,000 cycles). It removed the errors
of word 0 in 7 of 8 runs, but not those of random constant words, and at
DENSE_TAPS 3 and unit level 8 it gave 148 wrong codewords where the ungated
model gave none. It would also break the rule that every tap updates in
every clock, so it was not taken.

The swing is bounded by the step: each update moves every tap by at most
4 x 2^step accumulator units, and the loop holds 8 cycles of them. The
committed study (``python3 -m model.repeated_words --study``, five kinds of
repeated word, two seeds each, 20,000 cycles a run) gives the largest step
with no wrong codeword:

============ ============== ============== ==============
DENSE_TAPS   ref_level 4    ref_level 6    ref_level 8
============ ============== ============== ==============
3            2              2              3
4            1              2              2
5            1              2              2
6            0              1              2
============ ============== ============== ==============

At ``ref_level`` 8, step 2 is the largest that holds at every accepted
DENSE_TAPS, so the step resets to 2. ``make -f tests/xcheck/xcheck.mk
repeated-words-model`` holds the rule at the reset configuration: 0 wrong
in 2,880,000 codewords at step 2, and 10,858 wrong at step 4 (its negative
case). A lower reference level needs a lower step, which the interface
specification states. At step 2 the bench's training at the reset
configuration locked all four groups 113 to 146 cycles after the far die
started its PRBS (``test=repeatedwords +seed=26``).

Tests that failed before their repair
-------------------------------------

"Before" is release 1.3's RTL (``git archive`` of 7ac9dae) with the new
bench, or, for V4, the new RTL with the reset step set back to 4.

==== ================================================ ================================ =========
id   test                                             before                           after
==== ================================================ ================================ =========
V4   bench ``test=repeatedwords`` seeds 26, 29, 30    wrong valid words from cycle     passed
                                                      4276, 2474 and 2370; each run
                                                      stopped at 41 errors
V4   cross-check case ``repeated_words``, 3 taps      8 wrong far-end words            9 of 9
V4   ``xcheck-dense-taps`` at 6                       167 wrong far-end words          9 of 9
V4   ``repeated-words-model``                         10,858 wrong in 2,880,000        0
V3   bench ``test=fabricreset +seed=27``              wrong valid words from cycle     passed
                                                      2585, the first after the copy
                                                      of the reset file; stopped at
                                                      41 errors
V2   bench ``test=farstopsfirst +seed=28``            training 1 (far die 9 cycles     passed
                                                      ahead of the write) left trained
                                                      clear; no valid word after it,
                                                      so the run ended on its watchdog
==== ================================================ ================================ =========

The fabric reset run's channel (echo taps 3, -1, 1 and a cross-wire echo
of 1 LSB, NEXT of 1 LSB, unit level 6) slices 3,375 to 3,522 of 8,796 group
words wrong from the samples alone, so the configuration that the taps were
trained on matters there.

Three existing bench checks changed with the repairs. The ``resets`` run
still requires valid words through a fabric reset alone, and then requires
the reset file's copy to clear ``trained`` and ``aligned`` and trains again
before it checks words. The ``silent`` run's training that set ``aligned``
and ends with group 3 unlocked now ends trained. The ``silent`` run also
checks that ``aligned`` stays clear while the far end is silent: the top's
mutant draw left survivor 23 (``all_locked`` stuck at 1 at the deskew), which
with the far end silent sets ``aligned`` from our own echo's words, and the
run now fails on it at its first status read.

With the repairs the twelve sign-off runs and the eight repair runs passed,
and so did ``test=leak15`` and the saturation run. The functional sign-off
items of both 4.25 GBd levels passed on 5c2702b's parent with survivor 23
open; see the sign-off below for the draw at 5c2702b.

Run 142, stopped
----------------

``make signoff`` started at 5c2702b in a fresh clone under the cache
folder, where the sign-off's lock check has no lock beside the checkout to
compare (N/A). It was stopped after 11 minutes, in the partition sign-offs,
and started again in a clone beside the lock.

Run 143
-------

``make signoff`` ran at 5c2702b in a fresh clone beside the lock, with an
empty ``build/`` and ``SIGNOFF_RECORD=--record``, at the default thread
counts. It passed all 41 steps in 6,316 s; the step lines, verdicts, flat
timing and drop are in ``runs/excerpts/signoff_all_143.txt``::

   SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lane_group_4g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS canceller_4g5: 30 passed; not applicable: antenna, rebuilt, faults, record

The partitions were rebuilt from inputs that did not change, and their
final DEFs equal run 140's (be9f5a3f5004e8cd and 798029e6a5eb5df2, the
first 16 digits of their sha256). The tops are new: 9cf5b1548e6db47c and
52dd95f472984b5e. The top netlist has 8,030 cells at 4.25 GBd (8,037 at
4.5 GBd), and its four chains hold 1,037, 1,038, 140 and 141 flops.

============================== ================== ===================
figure                         4.25 GBd           4.5 GBd
============================== ================== ===================
partition setup / hold, ps     +35.4 / +13.2      +49.9 / +11.9
top setup / hold, ps           +97.0 / +9.3       +83.1 / +12.7
flat setup / hold, ps          +33.46 / +9.31     +54.23 / +11.90
budget misses                  0                  0
partition / top drop           0.739% / 1.50%     0.765% / 1.60%
summed drop, worst             15.70 mV           16.54 mV
power, partition / block       58.20 / 251.11 mW  61.84 / 266.57 mW
top coverage, lines / branches 96.4% / 96.1%      96.4% / 96.1%
top mutants, all / control     90% / 95%          93.3% / 95%
top SLVT share (flow)          6.6%               6.4%
============================== ================== ===================

Against release 1.3 (run 140) the 4.25 GBd top's setup rose from +66.8 to
+97.0 ps and its hold fell from +13.1 to +9.3 ps, which is also the flat
hold now (+13.10 ps before); the 4.5 GBd figures moved by under 5 ps. The
top's draw at 4.25 GBd left survivors 3, 16, 25 and 96, and at 4.5 GBd 16,
25 and 96: survivor 23 of the earlier draw is killed by the ``silent`` run,
and the sign-off now judges release 1.3's survivor 104 at 4.5 GBd (the
encoder's word register loading in every cycle) equivalent. The
bench's long runs, with the three new repair runs, the cross-check at
DENSE_TAPS 4 to 6 with the new case, the model's repeated-word check and its
negative case passed in the run. Both hand-off manifests give both verdicts
PASS; they note a working tree that is not clean, because ``--record`` had
rewritten ``runs/signoff.csv`` in the clone by then.

Not done: ``signoff run --release``. The partition's utilization at its
floorplan stays 59.0% against 52% within 3 (``signoff/pending``), so the
release is not signed off.

Run 144, CI
-----------

CI ran in a fresh clone of ffe08be with an empty HOME, after run 143 had
ended: 42 of 42 steps passed in 1,159 s (``runs/excerpts/ci_144.txt``). The
two new steps are the model's repeated-word check and its negative case.
