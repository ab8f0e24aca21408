=======================================================================
137: whole sign-off of releases 1.0, 1.1 and 1.2, from a fresh clone
=======================================================================

``make signoff`` ran at commit 097c4d6 in a fresh clone with an empty
``build/``, with the default thread counts (``SIGNOFF_JOBS=4`` for the
partitions, ``SIGNOFF_TOP_JOBS=8`` for the tops, ``THREADS=6`` for the
layout flow) and without ``--record``. Nothing else ran on the machine. The
step lines, the five verdicts, and the flat timing and summed drop results
are in ``runs/excerpts/signoff_all_137.txt``.

**All 48 steps passed in 12,963 s (3 hours 36 minutes)**, against the
issue's five hours. Run 123 took 3 hours 50 minutes for releases 1.0 and
1.1 alone (25 steps, top sign-offs at 10 threads)::

   SIGNOFF PASS lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS canceller: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS canceller_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lane_group_4g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS canceller_4g5: 31 passed; not applicable: antenna, rebuilt, faults

A first start at b94b4ed was stopped after five minutes, in the partitions'
sign-offs. In that script's order, the top sign-offs would have run at 4
threads with idle gaps between them: the ECO's layout was built only after
the released top's checks and proofs, and the grade's top sign-off waited
for it. Runs 134 and 135 put a grade top sign-off at 82 and 49 minutes, so
the estimate was over five hours. Commit 097c4d6 changed three things, and
none of them changes what a step builds:

- the ECO's layout is built as soon as the released top is, beside that
  top's sign-off;
- a top's sign-off takes the machine alone among sign-offs, at 8 threads,
  and the two partition sign-offs share it at 4 threads each;
- the Makefile's content stamps are written through a file of their own,
  since the chains' makes run side by side in one tree.

Time line
---------

The chains started together at 00:01:48 UTC. The times are the sign-off
reports' and the step lines'. A top sign-off step's time in the step lines
counts its wait for the machine, so the top's own run is given here.

============================== ================ =========================================
step                           time             note
============================== ================ =========================================
both partitions, flow to GDS   182 s and 194 s  side by side, with their views (24 s, 26 s)
both partition sign-offs       2,516 s, 2,383 s side by side, 4 threads each
grade's top, flow to GDS       350 s            waits for the released top's layout
ECO'd top, flow to GDS         beside the top   done 4 minutes into the released top's
                                                sign-off (00:51)
released top's sign-off        43 min           00:47 to 01:30, 8 threads
grade top's sign-off           52 min           01:30 to 02:22
ECO'd top's sign-off           49 min           02:22 to 03:11
release 1.1's checks and       26 min           saturation 290 s, ``test=leak15`` 612 s,
hand-off                                        reset check 375 s, hand-off 167 s
============================== ================ =========================================

Release 1.0's checks and hand-off, the proofs (the capture-wire proof took
692 s) and all of the grade's checks ran while a top was being signed off.
Memory in use, sampled every 30 s, peaked at 29.7 GB with both partition
sign-offs running, and stayed at or under 22.4 GB while the tops were
signed off, with the other chain's steps beside them.

Layouts
-------

Each final DEF has the checksum of the layout that its release signed off:

=============================== ================== ===================================
layout                          sha256 (first 16)  signed off in
=============================== ================== ===================================
release 1.0 partition           d41658ec054e921f   runs 119 and 123
release 1.0 top                 793504f94ae7bbda   runs 119 and 123
release 1.1 top (ECO)           71e088ddfb273b20   runs 121 and 123
release 1.2 partition (grade)   f858fcf0536a062c   runs 134 and 135
release 1.2 top (grade)         debf46b124317c0c   runs 134 and 135
=============================== ================== ===================================

Figures
-------

Every sign-off figure below equals the one that its release recorded:

========================== ============ ============ ============== ============== ==============
figure                     lane_group   canceller    canceller_eco1 lane_group_4g5 canceller_4g5
========================== ============ ============ ============== ============== ==============
verdict                    PASS, 29     PASS, 30     PASS, 31       PASS, 29       PASS, 31
setup at SS                +37.0 ps     +95.8 ps     +36.8 ps       +65.2 ps       +78.4 ps
hold at FF                 +12.2 ps     +3.5 ps      +5.2 ps        +14.0 ps       +0.1 ps
static drop                0.74%        1.36%        1.36%          0.766%         1.42%
power at the workload      52.58 mW     228.72 mW    228.98 mW      55.12 mW       239.48 mW
mutants, all / control     100% / 100%  93.3% / 85%  93.3% / 95%    100% / 100%    93.3% / 95%
========================== ============ ============ ============== ============== ==============

Flat timing, with no budget miss in any of the three:

- release 1.0: setup +49.61 ps, hold +2.73 ps (run 119's figures);
- release 1.1: +36.33 ps and +4.35 ps (run 121's);
- release 1.2: +64.18 ps and +0.79 ps (run 134's).

The summed drop is at most 14.68 mV for releases 1.0 and 1.1 and 15.33 mV
for the grade, all at VDD in ``u_group3``, against 21 mV.

Hand-offs
---------

The three hand-offs were compared file by file with the ones that were
signed off: releases 1.0 and 1.1 with run 123's (commit 034c18c) and
release 1.2 with run 135's (commit 072c2de). The comparison was a one-off
script, not committed: it compared bytes, SPEF files without their
``*DATE`` line, and GDS files record by record with the library and
structure dates zeroed.

- In all three, every LEF, Liberty view (SS, TT and FF) and netlist is byte
  for byte the same. Each SPEF differs only in its ``*DATE`` line, and each
  GDS only in its dates. The GDS files hold 11,015,168 records for release
  1.0's partition, 21,649,617 for its top, 21,837,065 for the ECO'd top,
  11,432,725 for the grade's partition and 22,098,127 for the grade's top.
- Release 1.2's budget sets, their table and both flat timing reports are
  byte for byte run 135's.
- The level SDCs of releases 1.0 and 1.1 hold the same commands as run
  123's. Only comment lines differ: a new first line names the grade and
  period, and the sign-off run's report and SPEF checksums differ.
- The copies of the project's own partition constraints under
  ``budgets/revised`` differ from run 123's in form, because the
  constraints now take the period and budgets from
  ``constraints/budgets.tcl``, which the hand-off now carries beside them.
- The manifests and READMEs name the new commit and checksums.

Not done in this run
--------------------

- No ``--record`` and no ``--release`` run. The figures equal the recorded
  rows, and the release runs (122 and 135) stand for their layouts.
- Coverage and mutants ran once a level, as the sign-off runs them. The
  grade shares its RTL and bench with the releases.

CI (run 138)
------------

``.ci/run`` in a fresh clone at a41fed0 (this record's first commit, with
097c4d6's script and stamp changes), with an empty HOME and ``CI=true``,
passed 40 of 40 steps in 2,068 s, with nothing else on the machine. Run 136
took 2,168 s for the same 40 steps at 37b0618. Step lines:
``runs/excerpts/ci_138.txt``.
