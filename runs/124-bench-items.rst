==============================================================
124: tests and proofs for the top's survivors, the bench build
==============================================================

These runs answer the bench items left open at release 1.1: the top's three
mutant survivors, review finding E7, and the saturation run's build time. The
design, layouts, constraints and sign-off configurations did not change. The
testbench (``tb/`` and the ECO's bench patch) will be held as it stands after
this pass, so every bench fault found on the way was fixed or is listed below.
The runs were make targets on the working checkout at the commits named, with
other builds beside them. The sign-off's view of the changed bench
is in runs 125 to 129.

Bench build
-----------

In run 123 the saturation run took 4,346 s, and its simulation 10.5 s. The
simulator's report in that build's log reads::

   Verilator: Walltime 4332.749 s (elab=1.204, cvt=110.696, bld=4213.929)

Nothing ran beside it: ``make signoff`` runs its steps one after another. The
ECO bench's main process, every task inlined into one coroutine of 1.37
million lines, is one generated file of 119 MB, and ``tb/bench.mk`` compiled
it with the simulator's default optimisation (-Os) in one compiler process
(9.4 GB). The sign-off's own build of the same bench moves such a function
into a file of its own, compiles that file without optimisation and the rest
at -O1. In run 121 it took 6 min 08 s (109 s to translate, 4 min 1 s for
the long file). The saturation run cannot simply reuse that executable,
because each sign-off run empties its folder and CI runs the saturation step
before its own sign-off jobs end.

``tb/bench.mk`` now builds as the sign-off does: ``tb/long_classes.py``
moves every generated file over 8 MB to the unoptimised list, and the rest
is compiled at -O1. The saturation run and the new run ``test=leak15`` are
plusarg runs of the same executable.

=========================================== ============== ===============
build                                       before         after
=========================================== ============== ===============
ECO bench, ``make eco1-bench-saturation``   72 min (123)   6 min 17 s (130)
sign-off's own build of the ECO bench       6 min 08 s     6 min 52 s (130)
                                            (121)
release 1.0 bench, 3 jobs                   9 min 42 s     3 min 06 s (124)
=========================================== ============== ===============

In run 130 the two ECO bench builds were started within 2 s of each other,
each with 4 compile jobs, while CI ran on the machine. Both spend most of
their time on the same unoptimised file (about 4 to 6 minutes). The release
1.0 bench's "before" is a trial at -O1 with nothing split out, and its
"after" was taken beside two other builds.

Mutant 25 (release 1.0's 25): no leak at setting 15
---------------------------------------------------

Run ``test=leak15`` drives -32 on every wire against a reference level of 0,
first with one codeword in every UI, so that each dense tap moves off zero,
then with the balanced words of the LMS check, so that no sign sum moves a
tap. It sets leak setting 15 in every group, reads all 264 dense taps in
use, reads them again 30,000 cycles before the first leak is due (cycle
4,194,320, 2^22 cycles after the link reset's release) and once more 200
cycles after it. Every tap must hold still until the leak and then take
exactly one step of 1 toward zero.

================================================ =========== =============
run                                              verdict     simulation
================================================ =========== =============
release 1.0's bench, design (e97154e)            pass        853 s
ECO bench, design (8185bed)                      pass        731 s
release 1.0's bench, mutant 25 in group 2        fail        805 s
================================================ =========== =============

The faulty copy is ``tests/mutants/leak_setting15/no_leak_group2.patch``
(marked as a deliberate fault), applied by ``make bench-leak15-fault`` to a
copy of the sources. It failed with 40 messages, all on group 2::

   ERROR at 3956631000 ps: group 2 wire 0 tap 0 holds -660 after the first leak at setting 15, expected -659

The run stays outside the sign-off's twelve, as the saturation run does, and
runs in ``make signoff`` and CI on both releases' benches
(``make bench-leak15``, ``make eco1-bench-leak15``), with the fault case in
CI. The test was restructured at e82624e (see "Bench structure" below). At
that commit (run 130) it passed on release 1.0's bench in 818 s, and the
faulty copy failed in 850 s, again with 40 messages on group 2 alone.

Mutant 96 (release 1.0's 95): bit 17 of the leak counter inverted
-----------------------------------------------------------------

The mutation inverts the counter's bit 17 at every load (the increment and
the ``low_bits_set`` terms). ``make proof-leak-counter`` proves by induction
with sby (smtbmc and Yices, depth 4) that the mutated ``leak_timer`` gives
the same ``leak`` as the RTL in every cycle after a reset, for any inputs and
later resets. The only assumption is a reset in the first cycle. Two lemmas
are asserted and proven with it: the mutant's count equals the true count with
bit 17 flipped when the true count is odd, and the ``low_bits_set`` registers
agree. Without the lemmas, induction to depth 20 was undecided and PDR timed
out after 600 s::

   counter_bit17: successful proof by k-induction.
   counter_bit17: PASS (sby exit 0) in 1 s

``make equivalence-leak-counter`` makes the same claim on the equivalence
checker: the mutant is synthesized, its netlist proven equal to its own RTL,
and the netlist compared with the RTL from one reset cycle on (equal, 15 s).
The checker refuses two RTL references, which the excerpt
``tools/logs/eqcheck_leak_counter.txt`` shows. Both targets have a negative
case on bit 0 inverted, which changes the leak flag: the proof fails on its
lemma at step 2, a run without lemmas finds the outputs apart at step 130,
and the checker reports the designs not equivalent. Inverting any of bits 1
to 21 changes no output either; sby proved bits 1, 16 and 21 as well.

Mutant 17 (release 1.0's 16): reset value of ``u_group1.capture_wire``
-----------------------------------------------------------------------

The mutation makes group 1's ``capture_wire`` register reset to wire 1. Let
E\ *k* be the k-th ``link_clk`` edge after ``link_rst_n`` rises. The
partition's reset synchronizer holds ``reset`` through E2, so the register
differs until E3. Through the capture path's wire-select pipeline the wrong
wire reaches ``capture_data`` after E9 only, in the error signs: the sample
and residual pipelines still hold reset values then. A bus bench
(``make capture-wire-bus``) measured exactly that, for any inputs, after
four resets at three seeds, and fails when both sides are the design.

The capture buffer can store the E9 value only if a configuration copy loads
by the cycle after E7. A copy needs ``link_alive`` (from E6) and a request
that the fabric raises four fabric edges after link-ready, so the earliest
arm edge comes after E14 at 0.941 and 1.25 ns, as the argument said ("about
12 cycles"). No bench case within the interface rules can show the mutant,
so ``make proof-capture-wire`` is a bounded proof with sby:

- Scope: the configuration copy, link-ready and the resets of the top, both
  partition copies' configuration registers and reset synchronizers, a
  capture path per copy on the same free sample, residual and error inputs,
  and a capture buffer per side. Memory outputs are cut, ``scan_en`` is 0,
  and the register file, the fabric reset, the other groups' capture data
  and the capture reads are free.
- Assumptions, the two interface rules: every release of ``link_rst_n``
  follows at least 16 ``link_clk`` and 4 ``fabric_clk`` rising edges with
  it low (also at power-up), and the capture controls and
  ``cfg_capture_wire`` are the configuration copy's CONTROL fields.
- Clocks: ``link_clk`` rises every second step and ``fabric_clk`` at most
  once a link period, at any phase or stopped. The partitions, capture paths
  and buffers start from zeros, the crossing, link-ready and fabric side
  from any state, which stands for a reset at any moment.
- Checked in every step: both buffers' RAM pins and outputs equal.
- Depth: 72 steps, 36 link edges, the minimum reset and 20 edges after the
  earliest release, past the bus difference (E9), its RAM pins (E11) and
  the first possible write (E16).

=========================================== ======== ========= ===========
task                                        expected verdict   time
=========================================== ======== ========= ===========
proof (both rules)                          PASS     PASS      51 s
reach: 5 covers (bus differs at E9, arm     PASS     PASS      136 s
edge, write, write after a reset during a
copy)
no reset minimum                            FAIL     FAIL      step 23, 37 s
no copy rule                                FAIL     FAIL      step 53, 45 s
timed: exact 941 and 1,250 ps periods, no   PASS     PASS      183 s
reset minimum
timed, fabric at 1,255 ps, no minimum       FAIL     FAIL      step 63
=========================================== ======== ========= ===========

The first four rows are from run 130 (``make proof-capture-wire
proof-capture-wire-negative capture-wire-bus`` at the files of 1573ffe).
The timed rows are from a run of ``make proof-capture-wire-clocks`` on the
same files before that commit (6 min 51 s in all); CI and ``make signoff``
run it from now on.

The counterexample without the reset minimum is the argument's exception: a
reset of one link edge with the fabric clock stopped lets a copy request
survive, the copy loads after E6, the capture arms after E7 and
``write_data`` differs after E11. The timed tasks show that at the stated
periods no request survives even a short reset, by 14 ps, and that a fabric
clock of 1,255 ps breaks that: the four-fabric-cycle part of the reset
minimum is what protects the design.

The proof is bounded. An unbounded PDR run of the same properties passed on
an earlier version of the wrapper but did not finish in 60 minutes on the
final one, and is not counted. Synchronizers are ideal: no metastability,
and the partition's and the top's reset synchronizers release together.

Mutant 22 of release 1.0's draw, found again
--------------------------------------------

Run 125 (the first sign-off run of the changed bench) left a new survivor,
22: the sources do not restart when training starts. Run 120 had caught it
only in ``test=resets``, whose random register start values the simulator
draws by declaration, so adding the variables of ``test=leak15`` changed the
draw and hid it. With the restart gone every group resumes where it stopped,
which keeps group g 8g cycles behind group 0, so the transmit scoreboard's
check passes. The silent run's second training, which follows no link reset,
now checks that groups 1 to 3 hold the sequence's first word for 8g cycles.
On a copy of the sources without the restart it fails::

   ERROR at 2246000 ps: training restart: group 1 sent the first PRBS15 word 0x000 for at most 0 cycles in a row, expected 8

Run 126 caught 22 in ``test=silent``.

Review finding E7: the acquisition is counted
---------------------------------------------

The ECO bench's ``ahb`` run adds the acquisition case (b50da9b). The far end
sends all-zero words until 8g cycles after its start and then the sequence
from all ones, with no offset. Counting starts in the third cycle of
training, the all-zero words are flagged by the zero run, the first word of
the sequence is all zero too, and the second breaks the recurrence (bits 18
to 22 for PRBS23, bit 14 for PRBS15). The acquisition count of group g is
therefore ``prbs_start - R + 8g + skew[g] + 7``, or 0 where the second word
arrives before counting starts, with R our training start and 7 cycles from
the far word to the checker. A model of the checker's equations agreed for
both polynomials, every lag from -60 to +39 and skews 0 to 3.

==================== ======================= ============================ ===================
case                 far start, skews         acquisition, groups 0 to 3  after bit errors
==================== ======================= ============================ ===================
PRBS23, role 0       5 cycles after R;        13, 20, 31, 38              7, 10, 12, 14
                     1 0 3 2
PRBS15, role 1       about 18 before R;       0, 0, 5, 14 (seed 9)        6, 8, 11, 13
                     2 3 0 1
==================== ======================= ============================ ===================

In each case the first read after all four groups lock must return the
acquisition counts exactly, the next read zero, and a read after 3 + g
isolated bit errors in group g exactly the table's adds. Three faulty copies
of the RTL each failed the case: a read that does not clear (``read again:
group 0 count 13, expected 0``), counting from the second cycle of training
(``count 14, expected 13``) and no zero-run flag (``count 1, expected 13``).
The ``ahb`` run grew from 20,797 to 21,661 link cycles.

The ``ahb`` run at other seeds
------------------------------

The sign-off runs ``ahb`` at seed 9 alone. At seeds 1 to 20, seeds 1 and 4
failed in the count checks that were there before E7:

- Seed 4: the fabric-reset sweep over a count read took its "nothing lost"
  decision before ``assert_resets`` added its random lead of 50 to 400 ps,
  which carried the reset past the request edge. The interface
  specification says that a reset after that edge loses the pair, and the
  design lost it. The sweep now asserts the reset at once (d6356a8), and
  seed 4 passes.
- Seed 1: open. Group 2's checker flagged four cycles of a clean PRBS23
  stream after a training restart. Two received words broke the recurrence:
  the taps moved for a few cycles after group 2's held first words ended,
  and two decisions flipped. The count was right for what was received, and
  neither specification promises error-free reception at a training start,
  but the bench's count reference assumes it. A reference built from the
  checkers' own received words would fix it, but it must reach inside the
  design, which the sign-off's bench rules forbid. The run fails at seed 1
  and is not one of the twelve.

Bench structure
---------------

The first version of ``test=leak15`` used nested loops over groups, wires
and taps and a forked process that kept a task variable. The simulator then
no longer folded the bench's top module into its root, and the bench's main
process went to a file that the sign-off's build compiles at -O1 (release
1.0's bench took 8 min 20 s to build in run 126, the ECO bench over 14
minutes in run 127, which was stopped). The test now walks the taps by one
flat index and takes the reset's release from an always block (e82624e), and
both benches fold into the root as before.

Not done
--------

- The ``ahb`` run still fails at seed 1 (above).
- The acquisition case models the far die's idle as all-zero words. A real
  far die sends the idle symbol 00, which does not decode to the zero word,
  so the first cycles of a late far die would differ. The specification
  names only the 8g zero words.
- The proofs cover ``leak_timer`` alone; that no top output changes follows
  from ``leak`` being its only output, and was not proved at the top.
