=================================================================================
146: coefficients in 32nds of an LSB, reset step 3, every level laid out anew
=================================================================================

Release 1.5 mends design review V5: with words that put level 3 on both
neighbour wires of a group, release 1.4 decided words wrong on a clean
channel at its reset step with DENSE_TAPS 6, and at entries of its own step
table. The partition's coefficients now count in 32nds of an LSB and the
step resets to 3, so both levels are laid out anew at both speed grades.
This record covers the cause, the model study behind the new table, the
tests that failed before the mend, the development layouts and partition
sign-off (run 145), ``make signoff`` from a fresh clone (run 146) and the CI
run (run 147).

Cause
-----

While a group repeats one codeword, every tap of a victim wire sees one
symbol sign in all four UIs and at every delay, so all of its taps move
together, and the error reaches the replica 8 cycles after its samples. The
replica then swings about the right value. In one cycle a wire's replica
moves by up to ``4 * 2^step`` accumulator units times the sum of the levels
under its taps, which is largest with one codeword on the group and level 3
on both neighbour wires: up to 96 at DENSE_TAPS 6 with both windows on. With
coefficients in eighths an accumulator unit was 1/1024 LSB, so even step 0
moved the replica by up to 0.38 LSB a cycle.

Scratch model runs (12 seeds of 42,000 cycles, word 0x0000_0000_06DB in
runs of 40 to 400 cycles, windows off) on release 1.4's arithmetic:

========== ========= ==== =========================== ===========================
DENSE_TAPS ref_level step release 1.4 (eighths)        release 1.5 (32nds)
========== ========= ==== =========================== ===========================
6          8         2    7 of 12 runs, 23 wrong       step 4 (same rate): 6 of
                                                       12, 21 wrong
6          8         1    0 of 12                      step 3 (reset): 0 of 12
6          4         0    3 of 12 runs, 3 wrong        step 0: 0 of 12
6          2         0    not run                      step 0: 0 of 12
========== ========= ==== =========================== ===========================

Step 0 in 32nds has a quarter of the old rate, so the smallest step now
holds where no step held before. The same runs with random words showed
that ``ref_level`` 1 fails even at step 0 on both scales (751 and 64 wrong
codewords at DENSE_TAPS 3, against none at ``ref_level`` 2), because the
residual is in whole LSB, so the documents give ``ref_level`` from 2 to
10.

The coefficient keeps its 11 bits (``acc[17:7]``) and now spans -32 to
+31.97 LSB. A term that the 6-bit samples can carry needs less than 11 LSB.
The tree takes the sample five bits up and rounds at bit 5, and its widths
do not change. The partition synthesizes to 63,819 standard cells at 4.25 GBd
(64,397 in release 1.4) and 64,975 at 4.5 GBd (64,856).

The step table
--------------

``python3 -m model.repeated_words --study`` ran ``ref_level`` 2 to 10 at
DENSE_TAPS 3 to 6, from step 6 down, with six patterns (the five of release
1.4 and one codeword on the group with level 3 on both neighbour wires),
three seeds and both windows off and on, 36 runs of 30,000 cycles a
setting (52 minutes on 10 processes). The largest step with no wrong
decision did not fall steadily with the level: one run of a random constant
word at DENSE_TAPS 3 and ``ref_level`` 5 (seed 3, windows on) gave a wrong
codeword 12 cycles after its run ended, at steps 2, 3 and 4, while
``ref_level`` 4 held at step 3. Fewer taps and a higher level only shrink
the swing, so the table takes at each setting the smallest step found there
and at every setting with no more taps and no lower level.
``--verify`` then ran every entry with four other seeds, the check's
patterns (word 0x0000_0000_06DB added) and both windows on: 0 wrong in 36
entries of 3,136,000 codewords (17 minutes). The model's self-test compares
the interface specification's table with ``model/step_table.py``.

At ``ref_level`` 8 the table gives 4 at DENSE_TAPS 3 and 4 and 3 at 5 and
6, so the step resets to 3. The check at the reset configuration
(``repeated-words-model``, windows off, two seeds of 20,000 cycles) also
passes at step 4, so it does not separate 3 from 4; the study does (step 4
at DENSE_TAPS 6 and ``ref_level`` 8: 4 of 36 runs wrong). Its negative case
runs step 6.

Tests that failed before the mend
---------------------------------

"Before" is release 1.4 (5c2702b) with the new tests.

============================================ ====================================== ============
test                                         before                                 after
============================================ ====================================== ============
``repeated-words-model`` at the reset step   5 wrong in 4,032,000 at DENSE_TAPS 6   0 wrong in
(release 1.4's model, step 2)                (4 with word 0x0000_0000_06DB)         4,032,000
                                                                                    at step 3
cross-check case ``repeated_table`` at       1 wrong far-end word in 38,000, model  10 of 10 at
release 1.4's entry (DENSE_TAPS 3, step 2)   and RTL in step                        DENSE_TAPS 3
                                                                                    to 6
bench ``test=repeatedtable`` at release      seeds 30, 31 and 32: 1, 6 and 2 wrong  all nine
1.4's entry (``+ref_level=4 +step=2``)       valid words; seed 29 passed            entries pass
============================================ ====================================== ============

The bench also ran release 1.4's entry at ``ref_level`` 8 and step 3 with
seeds 30 to 33, and ``test=repeatedwords`` at seeds 26 and 30 to 33, and
they passed there: at DENSE_TAPS 3 release 1.4 only failed at some seeds.
The cross-check's target ``repeated-words-previous-negative`` rebuilds
release 1.4's partition and model with ``git archive`` and runs the case
there; it passes only when the case fails on the far end's words alone.

Run 145, development layouts
----------------------------

Both partitions and both tops were built in the working tree at the default
thread count from the RTL of 5ce3004. The partitions' DEFs equal those of
run 146. The partition's sign-off there passed 28 checks and failed
``record`` alone, since ``runs/signoff.csv`` still held release 1.4's wire
length (543,080 um against 523,820, 3.7% over).

Run 146
-------

``make signoff`` ran at 8e892fb in a fresh clone beside the lock, with an
empty ``build/`` and ``SIGNOFF_RECORD=--record``, at the default thread
counts. It passed all 41 steps in 7,370 s; the step lines, verdicts, flat
timing and drop are in ``runs/excerpts/signoff_all_146.txt``::

   SIGNOFF PASS lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS canceller: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lane_group_4g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS canceller_4g5: 30 passed; not applicable: antenna, rebuilt, faults, record

All four layouts are new. Their final DEFs begin a38bac1585d2d98f,
c9ca1e505dff7f3a, d7c0d9b1b2e41c72 and 37160eae8374c814 (sha256, partition
then top, 4.25 then 4.5 GBd).

============================== ================== =================== ===================
figure                         release 1.4 (143)  4.25 GBd            4.5 GBd
============================== ================== =================== ===================
partition setup / hold, ps     +35.4 / +13.2      +49.3 / +9.9        +33.1 / +14.2
top setup / hold, ps           +97.0 / +9.3       +67.5 / +13.1       +59.0 / +12.7
flat setup / hold, ps          +33.46 / +9.31     +43.03 / +9.96      +45.59 / +12.65
budget misses                  0                  0                   0
partition drop, VDD / VSS      0.739% / not given 0.738% / 0.78%      0.768% / 0.759%
top drop                       1.50%              1.533%              1.630%
summed drop, worst             15.70 mV           16.13 mV            16.79 mV
power, partition / block       58.20 / 251.11 mW  59.33 / 255.71 mW   63.07 / 271.31 mW
utilization at the floorplan   59.0%              58.7%               59.0%
top mutants, all / control     90% / 95%          90% / 95%           90% / 95%
============================== ================== =================== ===================

The release 1.4 column is its 4.25 GBd figures. At 4.5 GBd release 1.4 had
+49.9 ps at the partition and +54.23 ps flat; the new partition closes at
+33.1 ps there, and flat setup at +45.59 ps. The partition's VSS drop at
4.25 GBd, 0.78% at a clock buffer by the memories against 0.8%, is the
closest figure to its limit.

The partitions' mutant draws leave survivor 94, as before. The 4.25 GBd
top's leaves 3, 16, 25 and 96, and the 4.5 GBd top's leaves 8, 16, 25 and
96 and judges one equivalent. Survivor 8 holds the row pointer's reset off
in ``u_group3``. The cross-check's ``window_reset`` case fails on that fault
with 348 mismatches, so ``make mutant-row-pointer-no-reset`` now runs it
beside ``mutant-row-pointer`` in CI and ``make signoff``. Survivor 3 (bit 2
of one product's magnitude stuck at 1 in one tree, an eighth of an LSB) has
no test of its own.

Run 147, CI
-----------

CI ran at 4f6cd42 in a fresh clone beside the lock with an empty HOME, after
run 146 had ended, and passed all 43 steps in 1,566 s. That is over the
20 minutes that CI aims at, against 1,159 s in run 144. The longest steps
were ``proof_capture_wire_clocks`` (207 s), ``repeated_words_model`` (154 s,
now seven patterns) and the early sign-offs of the partitions (127 and
137 s).

Not run
-------

``signoff run --release`` was not run. ``repeated-words-previous-negative``
is not part of CI or ``make signoff``, because it needs release 1.4 in the
clone's history; it ran by hand in the working tree.
