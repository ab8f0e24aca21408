======================================================
125 to 129: the sign-off's functional items, new bench
======================================================

Each run is ``signoff run signoff/NAME.toml --only
bench,coverage,mutants,gatesim`` with an ``--out`` of its own, on the build
of run 123, whose layouts are release 1.0's and release 1.1's (the same DEF
checksums as runs 119 and 121). The layouts, views and sign-off reports of
both releases were not touched. No recorded figure moved (the bench's
latency, throughput and loop figures are those of ``runs/signoff.csv``), so
no run wrote the record.

=== ================ ======= ================== ================= ==========================
run level            commit  bench, gate-level  lines, branches   mutants, all / control
=== ================ ======= ================== ================= ==========================
125 canceller        8185bed 12 of 12, 24 of 24 96.99%, 96.48%    90.0% / 85% (22 survives)
126 canceller        7421ac8 12 of 12, 24 of 24 96.99%, 96.48%    93.3% / 85%
127 canceller_eco1   d6356a8 stopped in build   not run           not run
128 canceller        e82624e 12 of 12, 24 of 24 96.99%, 96.48%    93.3% / 85%
129 canceller_eco1   e82624e 12 of 12, 24 of 24 97.05%, 96.61%    93.3% / 95%
=== ================ ======= ================== ================= ==========================

Runs 128 and 129 judge the bench as it is held. Their survivors are the
mutations of releases 1.0 and 1.1, each now answered (``runs/124-bench-items.rst``):

============================================= ======== ======== ==============================
mutation                                      1.0's    1.1's    answer
============================================= ======== ======== ==============================
reset value of ``u_group1.capture_wire``      16       17       bounded proof under the
                                                                interface rules
no leak at ``cfg_leak`` = 15                  25       25       run ``test=leak15``, outside
                                                                the twelve
bit 17 of ``u_group0``'s leak counter         95       96       induction proof, and the
inverted                                                        equivalence checker
``link_alive`` stuck at 1 in the readback     108      109      1.0's argued in
crossing's start                                                ``runs/120-release.rst``;
                                                                1.1's caught by ``test=ahb``
``capture_refused`` for every read kind       110      not      1.0's argued in
                                                       drawn    ``runs/120-release.rst``
============================================= ======== ======== ==============================

The figures count the bench's twelve runs only, as the sign-off does: the
long runs and the proofs do not raise them.

Run 125 showed a new survivor, 22 (the training sources do not restart).
Run 120 had caught it in ``test=resets`` only through its random register
start values, and the new run's variables changed that draw. The silent run
now checks the restart, and runs 126 and 128 caught 22 there.

Run 126's bench build took 8 min 20 s, against 2 min 50 s in run 128. The
first version of ``test=leak15`` had kept the bench's top out of the
simulator's root, and the sign-off's build then compiled the bench's main
process at -O1 instead of splitting it out. Run 127 was stopped for that
reason after its ECO bench build had run for over 14 minutes. Commit e82624e
restored the structure, and in run 129 the sign-off's own build of the ECO
bench took 6 min 15 s, beside run 128.

The twelve runs took 27.6 s of simulation in run 128 and 32.1 s in run 129
(25.2 s at run 121), within the 40 s that the sign-off allows. The E7 case
added about 0.15 s to the ``ahb`` run.

Excerpts: ``runs/excerpts/canceller_128_bench.txt`` and
``runs/excerpts/canceller_eco1_129_bench.txt``::

   SIGNOFF PARTIAL canceller (not signed off): 4 passed; not run: lock, design, ...
   SIGNOFF PARTIAL canceller_eco1 (not signed off): 4 passed; not run: lock, design, ...

A partial run is not a sign-off. The releases' own sign-off runs (119 and
120, 121 to 123) are not repeated here, and nothing they judged changed
except the bench.

CI, runs 131 and 132
--------------------

``CI=true bash .ci/run`` ran in a fresh clone with an empty HOME at 1573ffe
(run 131). All 32 steps passed in 2,076 s, against 5,640 s for the last
landing's CI at 047f625; the saturation step took 424 s, bench build
included. The step lines are in ``runs/excerpts/ci_131.txt``::

   ci: bench_saturation_eco1 passed in 424 s
   ci: proof_capture_wire_clocks passed in 383 s
   32 passed, 0 failed

The three background runs of ``test=leak15`` (both benches and the faulty
copy) ended with the exit status that their steps require, but each step's
own log, of the same name, was written over their output, so the run left
no log of them. 90749dc names the logs apart.

At 90749dc (run 132) CI passed all 32 steps in 2,019 s, again in a fresh
clone with an empty HOME. The saturation step took 454 s. The logs of the
long runs (``runs/excerpts/ci_132.txt``)::

   passed   1069.7 s  +test=leak15 +seed=13
   failed   1023.7 s  +test=leak15 +seed=13
   leak15: the run fails on the fault, 40 messages on group 2 alone
   passed    762.1 s  +test=leak15 +seed=13
   32 passed, 0 failed

The machine also ran nothing else of weight during run 132.
