=============================================
122: release run of the ECO'd top (release 1.1)
=============================================

``signoff run signoff/canceller_eco1.toml --release -j 14 --out
build/signoff/canceller_eco1_release`` ran at commit 9bba946 on run 121's
build: the ECO'd top of ``make eco1`` and the partition's views and sign-off
report of run 121. The sign-off inputs of 9bba946 are those of 7b1ef99,
which run 121 judged: the commits between them add records only. At a
release nothing may be open, the pending list does not count, and only the
design's own bench counts for coverage and mutants. The run had the machine
to itself and took 42 minutes. The excerpt is in
``runs/excerpts/canceller_eco1_122_release.txt``::

   SIGNOFF PASS canceller_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The run passed 31 checks. The record check is one of them: 19 of 19
figures equal the rows that run 121 wrote to ``runs/signoff.csv``. The
figures are those of run 121:

=================================== ==================================
figure                              release run
=================================== ==================================
setup, SS                           +36.8 ps (group word to a checker's count)
hold, FF                            +5.2 ps
frozen: pins, pin order, outline,   0 changes each
placement
goals of the ECO                    1,039 added, 221 removed, 0 resized,
                                    0 moved, 2,207 nets rerouted
bench, gate-level runs              12 of 12, 24 of 24
lines, branches                     97.05%, 96.61%
mutants, all / control              93.3% (28 of 30) / 95% (19 of 20)
static drop, top                    1.36% (9.51 mV, VDD at ``u_group3``)
power at the workload               228.98 mW (memory models)
DRC, LVS                            pass (258 rules), pass
levels                              the partition's report says PASS
=================================== ==================================

Survivors
---------

The draw of the ECO'd design has three survivors. Each sits in logic that
release 1.0 already had, and each is the same mutation, under another number,
as one that ``runs/120-release.rst`` argues:

- 17, the reset value of ``u_group1.capture_wire`` (release 1.0's 16).
- 25, no leak at ``cfg_leak`` = 15 (release 1.0's 25). The first leak at
  that setting comes 4,194,303 cycles after a link reset.
- 96, bit 17 of ``u_group0``'s leak counter inverted (release 1.0's 95).
  The arguments say why it changes no output.

No new test was written for them. The arguments are reasoning, and no tool
proved them. Four drawn mutants sit in the ECO's new logic: 2 (the count's
increment), 7 (the pair select of a count read), 20 (the count enable after
a restart) and 92 (the decode of the count registers). The bench caught all
four.
