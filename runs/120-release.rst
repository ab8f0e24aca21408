====================================
120: release runs of both levels
====================================

After run 119 the partition's own bench gained a check of unwritten window
rows (commit 916de2c), and both levels were run with
``signoff run signoff/NAME.toml --release -j 12`` on run 119's build. At a
release nothing may be open, the pending list does not count, and only the
design's own bench counts for coverage and mutants. The partition ran at
916de2c and the top at 336ff88, whose sign-off inputs are the same (336ff88
adds only run 119's record, whose figures the release compares).

Partition::

   SIGNOFF PASS lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

   SIGNOFF PASS canceller: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs also passed their ``record`` check against ``runs/signoff.csv``
(19 of 19 figures each). The partition took 34 minutes and the top 51, at 12
jobs, with CI running beside the top.

============================== ================== ==================
figure, own bench alone        lane_group         canceller
============================== ================== ==================
mutants, all (bar 85%)         100% (30 of 30)    93.3% (28 of 30)
mutants, control (bar 70%)     100% (20 of 20)    85% (17 of 20)
lines                          100%               97.0%
branches                       100%               96.5%
============================== ================== ==================

Partition mutant 94
-------------------

Mutant 94 resets the row pointer to 1, so after a link reset one row is read
before it has been written again. The old check set both windows to delays
510 and 511, so both read that stale row in the same cycle, and with equal
error signs over the four UIs every tap took the same total. The check now
fills every row with the complement of the codeword that it sends after the
reset, then puts window 0 at delay 21 (rows written since the reset) and
window 1 at delay 510 (unwritten rows for the first 125 cycles), and requires
all eight window taps of each checked wire to stay equal. It runs twice, with
codewords 111 and 001, so that every wire is checked once. With mutant 94 it
fails with ``codeword 111, group 0 wire 1: window tap 4 is 48 and tap 0 is
16``. ``test=taps`` grew from 55,767 to 58,522 link cycles.

Top survivors
-------------

The top's draw has five survivors. None has a test within the interface
rules and the bench's time budget, and none was removed by a design change.

- 16, the reset value of ``u_group1.capture_wire``. The register reloads
  from its input in every cycle, so the wrong value lasts one cycle, about
  7 cycles after release. The capture buffer can arm only after a
  configuration copy, at least about 12 cycles after release (16 in the
  bench), unless a copy request survives a reset shorter than the 16-cycle
  minimum.
- 25, no leak at ``cfg_leak`` = 15. The first leak at that setting comes
  4,194,303 cycles after a link reset, about 330 s of simulation against
  40 s for all runs.
- 95, bit 17 of ``u_group0``'s leak counter inverted. It changes no output
  under any input: with the inverted bit the counter still reads the true
  count in every odd cycle, and every leak setting of 11 or more needs bit 0
  set, while settings of 10 or less never look at bit 17. A script over
  2^23 cycles confirmed the leak flag for every setting.
- 108, ``link_alive`` stuck at 1 in the readback crossing's start. It acts
  only while a request sits in the synchronizer during a link reset or the
  4 cycles after it. A result written then is rewritten on the edge that
  raises its acknowledge, and the fabric drops its request within 3 fabric
  edges of the reset, so only a reset released less than two running edges
  after a stopped ``link_clk`` restarts could show it, which the rules
  exclude.
- 110, ``capture_refused`` raised for every read kind. It changes no output:
  the flag reaches only the result register, a status read takes the first
  branch, a coefficient read's data and error are rewritten on the edge that
  raises the acknowledge, and the fabric takes a result only with the
  synchronized acknowledge.

The arguments for 95, 108 and 110 are by reasoning from the RTL (and, for
95, a script), not by a proof that the sign-off command accepted.

Excerpts: ``runs/excerpts/lane_group_120_release.txt`` and
``runs/excerpts/canceller_120_release.txt``.
