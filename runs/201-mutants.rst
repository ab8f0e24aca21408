====================================================
201, 202: mutant checks of the partition and the top
====================================================

The first functional sign-off runs of both levels passed ``lock``,
``design`` and ``bench`` but failed ``mutants`` over all modules::

   lane_group  all: 56.667 % (at least 85), 17 of 30 caught
   canceller   all: 60 % (at least 85), 18 of 30 caught

Every survivor sat in one partition instance, one wire or one bit: a symbol
sign of the LMS path in ``u_group3``, a carry of one adder tree in
``u_group1``, one residual bit of ``u_group2``'s capture register, a compare
of the coefficient readback, one clock gate's enable, a neighbour clear. The
bench judged the received words and a few taps, and the LMS hid small faults
in the rest.

For the partition (run 201) the bit-true cross-check against the reference
model became a second bench of ``lane_group``. It compares every port in every
cycle, so the partition's check rose to 28 of 30, with control at 15 of 20.

For the top (run 202) a new run, ``test=taps``, reads back all 416 taps and
compares them with the channel, rebuilds the captured residual and error sign
of all 16 wires bit for bit from the driven samples and the read-back taps,
writes every configuration field with two complementary patterns, and checks
freeze, the tied neighbour inputs and unwritten window rows. The top's check
rose to 28 of 30, with control at 17 of 20.

========== ============ ============
level      before       after
========== ============ ============
lane_group 17 of 30     28 of 30
canceller  18 of 30     28 of 30
========== ============ ============

The remaining survivors need runs far longer than the bench's time budget,
or change nothing that the top's ports can see:

- a leak-select bit that acts only at ``cfg_leak`` = 15 (one leak every 2^22
  cycles), and a leak-counter bit that first matters 2^17 cycles after reset;
- the reset value of one partition's capture wire select, which the capture
  buffer can never record because it is armed only after a configuration copy;
- the readback crossing starting without ``link_alive``, which needs a reset
  shorter than the specified minimum;
- ``capture_refused`` raised for every read kind, which the acknowledge edge
  overwrites; its equivalence proof did not finish.
