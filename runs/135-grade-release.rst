========================================================
135: release runs of the 4.5 GBd grade, and CI (run 136)
========================================================

Partition
---------

``signoff run signoff/lane_group_4g5.toml --release`` on run 134's layout,
at commit c2e51c3, with ``--out build/signoff_release/lane_group_4g5``:
**SIGNOFF PASS lane_group_4g5**, 29 checks, nothing open; lock passed and
the record check found all 19 figures within 2% of run 134's rows. It took
43 minutes 40 s beside the top's record run.

Top
---

``signoff run signoff/canceller_4g5.toml --release`` on run 134's layout,
at commit c1265d8, with ``--out build/signoff_release/canceller_4g5``:
**SIGNOFF PASS canceller_4g5**, 31 checks, nothing open; lock passed, the
record check found all 19 figures within 2% of run 134's rows, and the
levels check read the partition's PASS. Its mutant survivors are 17, 25 and
96, release 1.1's, each with its proof or long run. The first attempt of
this run stopped when the disk filled; the second took 48 minutes 40 s
(``runs/excerpts/canceller_4g5_135_release.txt``).

Hand-off
--------

``make handoff-1.2`` wrote the grade's hand-off into ``build/handoff_1.2``
from run 134's sign-off runs: GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and stand-alone SDCs of both levels, both budget sets of the grade
(the first from commit e1b5e9b, the revised from the checkout) with their
table, the flat timing of the first assembly and of run 134, and a manifest
of 33 files with both sign-off verdicts PASS. It was first written from a
checkout with three uncommitted files (this record, the README and a flat
timing excerpt), and written again at 072c2de from a clean checkout, with
the same 33 files.

``make handoff-1.2-sdc-check`` read the handed SDCs with the handed views
only: no fault, every port delay of the project's constraints present, and
boundary slack within 3.6 ps of flat timing but for ``link_rst_n``, where
the handed session ends at the top's 330 ps share by design. With the views
the AFE samples of ``u_group2`` keep +0.23 ps of hold at FF, 0.56 ps less
than flat timing. Both negative cases failed as they should. Excerpt:
``runs/excerpts/handoff_1.2_135.txt``.

Flat timing and the summed drop
-------------------------------

``make grade-flat-timing`` on both sign-off runs of run 134: met, setup
+64.18 ps at SS, hold +0.79 ps at FF, no budget miss in either mode
(``runs/excerpts/flat_timing_4g5_134.txt``). The hold is an AFE sample into
``u_group2`` (``afe_rx_sample[286]`` to ``sample_port[94]``). All 384 AFE
sample inputs meet hold at FF, by +1 to +4 ps at the worst input of each
copy. Release 1.1 had +4.35 ps there; an earlier build of the grade's top
against the same partition, before the scan fix, had +6 to +10 ps. The top's
clock balance left the copies' lead at FF 4.6 to 6.4 ps under its aim on
the final build, against its SS error of at most 4.1 ps, so the lead shift
at FF takes most of the margin. The plan's cure, hold delay on the sample
path inside the partition, which keeps about 260 ps of setup there, was not
applied in this pass.

The negative case of the flat report (the AFE input budget cut to 200 ps)
reported a miss at every copy.

``make grade-summed-drop``: partition 5.36 mV plus top 8.87 to 9.97 mV, at
most 15.33 mV (VDD at ``u_group3``) against 21 mV.

CI, run 136
-----------

``.ci/run`` in a fresh clone at 37b0618 with an empty HOME and ``CI=true``:
40 of 40 steps passed in 2,168 s (``runs/excerpts/ci_136.txt``), against
32 steps in 2,019 s at 90749dc (run 132). The grade adds eight steps; the
slowest are its partition's early sign-off (241 s) and flow to global
placement (146 s). Its functional sign-off items ran beside the other
steps.

==================================== ================ ================
figure                               release 1.1      release 1.2
==================================== ================ ================
link period                          0.941 ns         0.888 ns
partition setup / hold, sign-off     +37.0 / +12.2    +65.2 / +14.0
top setup / hold, sign-off           +36.8 / +5.2     +78.4 / +0.1
flat setup / hold                    +36.33 / +4.35   +64.18 / +0.79
SLVT: partition / top / block        12.8 / 7.4 / -   14.9 / 6.7 / 14.6%
partition / top drop                 0.74 / 1.36%     0.766 / 1.42%
summed drop, worst                   14.68 mV         15.33 mV
power at the workload, block         228.98 mW        239.48 mW
CI                                   2,019 s, 32      2,168 s, 40
==================================== ================ ================
