=====================================
Gladstone-EC echo and NEXT canceller
=====================================

Gladstone-EC removes the echo of our own transmitter and the near-end
crosstalk (NEXT) of the neighbouring wires from the received samples of one
simultaneous-bidirectional chiplet link module, then slices and decodes the
far-end data. A module has 16 wires in four groups of four. Each group carries
one 3-bit ENRZ codeword per UI at 4.25 GBd, and the block handles four UIs in
every cycle of the 1.0625 GHz link clock, so 48 bits cross it in each
direction per cycle (51 Gb/s). The process is ASAP7.

The block is built as one hardened partition, ``lane_group``, placed four
times (``u_group0`` to ``u_group3``, west to east), and the top level
``canceller``, which holds the AHB-Lite target, the transmit encoder, the
training PRBS, the receive deskew and the capture buffer.

The figures in this document come from the reference model in ``model/``
unless they are marked as estimates. Port and register tables are in the
interface specification (``doc/interface.rst``).

Symbols and codewords
=====================

Wire levels and symbols
-----------------------

A transmitted wire level is one of -3, -1, +1, +3. It travels as a 2-bit
symbol ``{sign, magnitude}``: ``sign`` is 1 for a negative level and
``magnitude`` is 1 for a level of 3. The symbol of a UI on a wire is written
``x``, and ``sgn(x)`` is +1 when ``sign`` is 0 and -1 otherwise.

UIs are numbered in order of transmission. Within a link cycle, UI 0 is the
first. A bus that carries four UIs holds UI ``u`` in the field with index
``u``.

ENRZ code
---------

A codeword carries three data bits ``d[2:0]``. Each bit selects the sign of
one Hadamard subchannel, ``s_k = +1`` when ``d[k-1]`` is 0 and ``-1``
otherwise (k = 1, 2, 3). The four wire levels are

====== =====================
wire   level
====== =====================
0      ``s1 + s2 + s3``
1      ``s1 - s2 - s3``
2      ``-s1 + s2 - s3``
3      ``-s1 - s2 + s3``
====== =====================

so exactly one wire carries +3 or -3 and the other three carry the opposite
sign at level 1. The four levels of a codeword always sum to zero.

The receiver forms the three subchannels of each UI from the four residuals
``r0`` to ``r3``:

====== =============================
sub    sum
====== =============================
c1     ``r0 + r1 - r2 - r3``
c2     ``r0 - r1 + r2 - r3``
c3     ``r0 - r1 - r2 + r3``
====== =============================

and decides ``d[k-1] = 1`` when ``c_k`` is negative. A noise-free codeword
with a unit level of ``ref`` gives ``c_k = 4 * s_k * ref``. The decided wire
level ``L_j`` is the encoder's output for the decided bits.

Data bit order
--------------

A 12-bit group word carries UI ``u`` in bits ``[3u+2:3u]`` as ``d[2:0]``. The
48-bit adapter words carry group ``g`` in bits ``[12g+11:12g]``.

Partition ``lane_group``
========================

Aggressors
----------

Each partition sees six aggressor wires, numbered ``a``:

===== ==============================================
a     wire
===== ==============================================
0-3   own wires 0 to 3
4     west neighbour, wire 3 of group g-1
5     east neighbour, wire 0 of group g+1
===== ==============================================

Sample and symbol timing
------------------------

Cycle numbers below count link clocks. A register "holds a value in cycle
``t``" when its output shows it during cycle ``t``.

The partition registers its 96 sample bits in the sample port register. For
the samples held there in cycle ``t``, UI ``u`` has the absolute index
``N = 4t + u``.

The 48 symbol bits from the top are registered twice, in the symbol port
register and the symbol output register. The own 32 bits of the symbol
output register drive ``afe_tx_symbol``. The symbol history is taken from the
same register, so a neighbour wire's history entry changes in the same cycle
as the neighbour partition's ``afe_tx_symbol`` pins. If the symbol output
register holds the symbols of cycle ``t``, ``x_a[4t + u]`` is the symbol of
UI ``u`` of aggressor ``a``.

Replica
-------

For the sample with index ``N`` on victim wire ``w``, the replica is

.. code-block:: text

   R_w[N] =  sum over a = 0..5, k = 0..DENSE_TAPS-1 of C_w,a,k * x_a[N - D - k]
           + sum over f = 0..1, k = 0..3               of F_w,f,k * x_w[N - D - E_f - k]

where ``C`` and ``F`` are the tap coefficients, ``D`` is the echo bulk delay
and ``E_f`` the delay of floating window ``f``, all in UI. A product
``c * x`` is ``c``, ``3c``, ``-c`` or ``-3c``. ``DENSE_TAPS`` is a parameter of
``lane_group`` (accepted 3 to 6). Its default is 3, the lowest accepted value. The
first estimate of 29,000 cells a partition was low: the partition
synthesizes to 68,733 cells at 3, with five fraction bits in every
coefficient (see "Size and power by unit"). At 3 the partition has 104 taps,
26 a wire.

The coefficients, and with them the products and ``R``, are in 32nds of a
sample LSB (see "Sign-sign LMS"). The adder tree adds 32 times the sample and
the negated products, adds half an LSB and drops the five fraction bits, so
the residual is

.. code-block:: text

   r_w[N] = sat8(floor((32 * sample_w[N] - R_w[N] + 16) / 32))

where ``sat8`` saturates to the signed range -128 to 127. Only the sum is
rounded, never a coefficient. Samples are 6-bit two's complement.

The echo bulk delay ``D`` (``cfg_echo_delay``, 6 bits) has the legal range 8
to 63. A programmed value below 8 acts as 8. The AFE round trip that the
testbench models is the delay, in UI, from a symbol on ``afe_tx_symbol`` to
its first echo term in the sample port register. The testbench uses 13 and 16
UI, and programs ``D`` equal to the round trip.

Floating windows
----------------

Each floating window holds four taps for each own wire at a delay
``E_f`` beyond the dense window's start, with the legal range 20 to 511 UI
(``cfg_float_delay0``, ``cfg_float_delay1``, 9 bits). A value below 20 acts as
20. ``cfg_float_en[f]`` enables window ``f``. A disabled window contributes
zero to the replica, its taps are neither updated nor cleared, and its logic
is clock-gated.

Each window has one ``fakeregfile_128x64`` behind the ``sram_1r1w_128x64``
wrapper. In every cycle the window writes one row with the four own wires'
symbols of four UIs taken at the dense window's start, ``x_w[4t - D + u]``
(32 bits, the upper 32 bits masked), at row ``t mod 128``. Writing the
bulk-delayed stream makes the legal range of ``E_f`` independent of ``D``.

Four taps over four UIs need seven consecutive symbols of the written
stream, and they fall into two aligned rows when ``E_f mod 4`` is 0 or 1 and
into three rows otherwise (at ``E_f = 22`` the samples of cycle ``t`` need
stream entries ``4t - 25`` to ``4t - 19``, which lie in rows ``t - 7``,
``t - 6`` and ``t - 5``). The window therefore reads one row a cycle and holds the row read
and the two rows read before it. The shortest delay is set by the write,
read and register latency, the longest by the 128 rows. Within the legal
range a row is never read in the cycle in which it is written.

The wrapper's model returns the old contents when a read and a write meet on
one row in the same cycle, and an assertion in the model reports it.

After ``cfg_float_delay`` of a window changes, the samples of that cycle
and the next three are multiplied with rows read at both delays, and their
updates fall 6 to 9 cycles after the change. The window's taps are therefore
not updated for 10 cycles after the change. The dense taps keep learning, and
the reference model follows the row pipeline exactly.

Rows that have not been written since reset read as the symbol ``00`` on
every wire. The read path runs while a window is disabled, so its
products are exact from the first enabled cycle.

Pipeline
--------

The partition pipeline, counted from the sample port register (cycle ``t``):

======= ===================================================================
cycle   stage
======= ===================================================================
t       sample port register; product selects and the coefficient pair
        (``c``, ``3c``) for these samples are registered
t+1     products formed and reduced in the first carry-save stage
t+2     first carry-save stage register
t+3     second carry-save stage register
t+4     residual register (final add, subtraction, saturation)
t+5     subchannel sum register
t+6     decision register (``rx_data``) and error sign register
t+7     tap accumulators updated with the errors of cycle t
t+8     coefficient register ``c`` updated
t+9     coefficient pair ``c``, ``3c`` updated
======= ===================================================================

Registering the 512 products would cost about 7,200 flops, so the products
are formed at the start of the first carry-save stage from registered
selects and the coefficient pair.

The sample-to-``rx_data`` latency is 6 cycles from the sample port register
and 7 from the ``afe_rx_sample`` pins (the requirement is at most 9).
The error-sign-to-coefficient latency is 2 cycles, from the error sign
register to the coefficient register ``c`` (at most 6). The products for the
samples of cycle ``t`` are formed in cycle ``t + 1`` from the coefficient
pair, which then holds the coefficient ``c`` of cycle ``t``, so the errors of
samples in cycle ``t`` first affect the products of the samples in cycle
``t + 8``. The reference model follows this pipeline
exactly.

Cycle-exact rules
-----------------

The reference model and the RTL agree cycle for cycle, so the following
details are fixed.

- Every partition input is registered at the port. A value on an input in
  cycle ``t`` is held by its port register in cycle ``t + 1``, and all
  configuration below means the port register's value.
- The first cycle in which the partition's reset synchronizer output is high
  is the first cycle out of reset. Every register holds its reset value then.
  The symbol port and output registers, the history and its delayed and sign
  rows reset to the codeword of data ``000`` on the own wires (symbols ``01``,
  ``10``, ``10``, ``10`` on wires 0 to 3, for levels +3, -1, -1, -1, so the
  byte 0xA9 in each UI) and to ``00`` on the two neighbour wires, so
  ``afe_tx_symbol`` carries a codeword in every cycle, in link reset too.
  Every other reset value in the partition is zero. The error sign register
  therefore holds +1 (sign bit and zero flag clear), so the first update
  adds 4 steps to the own-wire dense taps of aggressor 0 and takes 4 steps
  from those of aggressors 1 to 3, on every wire that is not frozen.
- The trees' stage registers reset to zero, which their offset operands read
  as a large negative difference. The residual register therefore holds -128
  on every wire and UI in the third cycle out of reset, and the error sign
  register holds -1 on every wire and UI in the fifth. The decision from those
  residuals is ``000``, as from the reset values.
- The six pipeline entries behind the sample port register in the first
  cycle out of reset are not data: ``rx_data`` in the first six cycles out of
  reset, ``capture_data`` in the second to seventh, and the error signs that
  these entries give the second to sixth updates are free. The two rules
  above give what the RTL holds there, and the cross-check does not compare
  these outputs.
- The leak counter holds 0 in the first cycle out of reset and counts up by one
  a cycle, wrapping at 2^18. An update from cycle ``t`` to ``t + 1`` is a leak
  update when ``cfg_leak`` is not 0 and the low ``cfg_leak + 3`` bits of the
  counter are all zero in cycle ``t``.
- An accumulator's update from cycle ``t`` to ``t + 1`` happens when its wire
  is not frozen in cycle ``t`` (and, for a floating window, the window is
  enabled and not in its hold).
- A window's hold covers the updates from cycles ``t`` to ``t + 9`` when the
  value of its ``cfg_float_delay`` port register differs between cycles
  ``t - 1`` and ``t``, also between two values that act as 20. So a window
  programmed to 20 is held after the first cycle out of reset, in which the
  port register holds 0.
- The bulk-delayed row of cycle ``t`` is ``y[4t + u] = x[4t + u - D]`` with
  ``D`` from the port register of cycle ``t - 1``. The dense taps and the
  window writes both use it.
- The capture wire select travels down the pipeline with the samples, so one
  capture entry never mixes wires.
- Disabled aggressors and windows give zero products for the samples of a
  cycle ``t`` in which they are disabled. A disabled aggressor's taps take
  zero in every update.
- ``coef_value`` in cycle ``t + 2`` is the accumulator, as held in cycle
  ``t + 1``, of the tap that the ``coef_index`` port register holds in cycle
  ``t + 1``.
- ``afe_tx_symbol`` is the symbol output register, so a value on ``tx_symbol``
  in cycle ``t`` leaves on ``afe_tx_symbol`` in cycle ``t + 2``.

Error sign
----------

For each wire and UI, ``e = sgn(r - L * ref)``, where ``L`` is the decided
wire level and ``ref`` is ``cfg_ref_level`` (5 bits, unit level in sample
LSB). ``e`` is -1, 0 or +1, and the slicer holds it as a sign bit and a zero
flag. A residual exactly on its target gives ``e = 0``, and that UI moves no
tap. On a clean channel with 0.3 LSB of noise about nine in ten whole-LSB
residuals sit exactly on their target once the taps have settled, so a zero
error counted as +1 would push every tap of a wire the same way in most
cycles while the adapter repeats a word (see "Sign-sign LMS"). The error
sign bit in the capture bus is 1 for ``e = -1`` and 0 for 0 and +1. The
capture bus does not carry the decided level, so firmware cannot always
tell those two apart from it.

Sign-sign LMS
-------------

Each tap has an 18-bit two's complement accumulator ``acc``. Its coefficient
is ``acc[17:7]`` rounded by ``acc[6]`` (the largest accumulator keeps the
largest coefficient), a signed 11-bit value in 32nds of a sample LSB, so it
spans -32 to +31.97 LSB and one accumulator unit is 1/4096 LSB. The rounding
gives a zero coefficient to an accumulator that the leak holds near zero,
whichever side of zero it is on. Cut coefficients would switch every such
tap of a wire between 0 and -1/32 LSB in the same cycle, and at
``DENSE_TAPS`` 6 that moves the replica by up to 3 LSB. A sample spans 64
LSB and a symbol's level is at most 3, so a term that the AFE can pass
without clipping needs a coefficient of less than 11 LSB, and the rest of
the range holds the common value described below. The fraction bits reach
the replica because the common value of a victim's four own-wire taps at
one delay, which the error cannot see, moves with every update that a
nonzero error makes. Coefficients cut to whole LSB would each cross an LSB
step at its own time and put 1 to 3 LSB of error into the replica. In every
cycle in which the tap is updated,

.. code-block:: text

   S   = sum over u = 0..3 of e[u] * sgn(x[u])          (-4 .. +4)
   S'  = S - sgn(acc)   in a leak cycle, else S         (-5 .. +5)
   acc = sat18(acc + S' * 2^step)

where ``x[u]`` is the symbol that multiplied the tap in UI ``u``, a zero
error gives a zero product, ``sgn(acc)`` is 0 for a zero accumulator,
``step`` is ``cfg_step`` (4 bits, 0 to 15) and ``sat18`` saturates to
-131072 to 131071. The update only changes bits ``step`` and above, so it is
built as a 5-bit signed increment from the step bit upward. ``S`` is the
number of agreeing products less the number of disagreeing ones, counted
over the UIs whose error is not zero.

Some combinations of taps leave the replica unchanged, so the error cannot
correct them. The four levels of an ENRZ codeword sum to zero, so a value
added to a victim's four own-wire taps at one delay never shows (the common
value). While the adapter repeats one word, more combinations cancel for
that word alone, for example equal values on all eight window taps of a
wire whose four levels in the word sum to zero, and they show again when
the words change. Every nonzero error moves all of a wire's taps, so the
noise moves these combinations as a random walk, and a residual offset that
the repeated word cannot correct adds a slow drift. A zero error that
counted as +1 would instead push them the same way in most cycles, by
about ``3.6 * 2^step`` units a cycle, and a run of a few hundred cycles
would leave an LSB or more in them.

The leak holds them. A leak cycle comes once every ``2^(cfg_leak + 3)``
cycles, counted by a free-running 18-bit counter that link reset clears, and
``cfg_leak = 0`` turns the leak off. The leak resets to 2, a leak cycle every
32 cycles, which moves each accumulator toward zero by ``2^step / 32`` units
a cycle. In the reference model on a clean channel, runs of one word of
100,000 cycles then leave no accumulator above 0.3 LSB at the reset
configuration and at the table's largest and smallest steps, with the
windows off and on, where a leak every 8,192 cycles let the words with the
largest drift take taps to several LSB. A leak also pulls the true taps
that a repeated word hides, and a leak every 16 cycles lost enough echo in
a run of 20,000 cycles at step 3 to decide words wrong after it, which is
why the leak resets to 2 and not to 1. On the cases' channels with echo and
NEXT the leak moves the settled taps toward zero by 0.001 to 0.002 LSB on
average, and over eight seeds the first 2,000 cycles of convergence decide
within 3% as many words wrong as with the leak off.

The leak does not hold the common value against a steady push. Part of a
residual can follow the parity of an aggressor codeword (which wire carries
the level 3) rather than its levels, and no tap can cancel it. The AFE's
rounding of an echo that is not a whole LSB is one such part. Its error
signs then push the common value at that delay one way in every cycle. On
the cases' echo channel (a cross echo of 0.25 LSB at delay 1) the common
value at delay 1 runs at about 3 accumulator units a cycle at step 3,
against 0.25 from the leak, until the largest of the four taps saturates
at 32 LSB. It then stays there. The replica is unchanged, and the
reference model decides every word right over 60,000 cycles. The leak study
(``tests/cases/leak.txt``, step 5) shows the same run to the end of the
range with and without the leak.

The errors of the samples of one cycle first reach the products of the
samples 8 cycles later (see "Pipeline"). While the transmitted words
repeat, every tap of a wire sees one symbol sign in all four UIs and at
every delay, so all of them move together whenever the error is not zero,
and the replica of that stream goes on moving for 8 cycles after it has
passed the right value. With a large step it then swings about the right
value, and each wire at its own phase, so the subchannel sums can cross the
slicer thresholds on a clean channel. In one cycle the replica of a wire
moves by up to ``4 * 2^step`` accumulator units times the sum of the levels
under its taps. The swing therefore grows with the step, with the number of
taps and with the aggressors' levels, and shrinks against the reference
level. It is largest when the group repeats one codeword and both neighbour
wires sit at level 3. At ``DENSE_TAPS`` 6 with both windows on, the levels
under a wire's 44 taps then sum to as much as 96, so at step 0 the replica
moves by up to 0.09 LSB a cycle. The coefficients count in 32nds of an LSB
so that this smallest move is small enough for a reference level of 2. The
step resets to 3, and the interface specification gives the step that
firmware may use for each reference level from 2 to 10. At a reference
level of 1 the whole-LSB residual itself is too coarse, and the model
decides words wrong even at step 0 and with random words.

Tap control:

- ``cfg_freeze[w]`` stops the updates of every tap of wire ``w`` by closing
  its clock gate.
- ``cfg_nbr_en[0]`` enables the west aggressor (a = 4) and ``cfg_nbr_en[1]``
  the east one (a = 5). A disabled aggressor's taps contribute zero to the
  replica and are cleared to zero in every cycle in which the wire is
  updated.
- Link reset clears every accumulator and coefficient.

Capture bus
-----------

``cfg_capture_wire`` selects one own wire. For each UI ``u``,
``capture_data[15u+14:15u]`` is ``{error sign bit, residual[7:0],
sample[5:0]}`` of that wire. The capture register holds the values of the
samples of cycle ``t`` in cycle ``t + 7``.

Coefficient readback
--------------------

``coef_index[7:6]`` selects the wire and ``coef_index[5:0]`` the tap: dense
taps at ``a * DENSE_TAPS + k``, then window ``f`` tap ``k`` at
``6 * DENSE_TAPS + 4f + k``. An index beyond the last tap reads zero. The
index is registered at the port, and ``coef_value`` is registered, so the
value appears two cycles after the index and is a snapshot of one cycle.

Top ``canceller``
=================

Transmit path
-------------

``adapter_tx_ready`` is a registered output. A word on ``adapter_tx_data``
is taken at a rising edge of ``link_clk`` at which ``adapter_tx_ready`` is
high. The ready is high in every cycle in which the encoder takes a word, and
low in link reset, in the first 4 cycles after it, and while training is on.

The encoder turns each group's 12 bits into the symbols of its four wires for
four UIs. In a cycle with neither an adapter word nor training its output
register takes the codeword of data ``000`` (symbols ``01``, ``10``, ``10``,
``10`` on wires 0 to 3, the byte 0xA9 in each UI), and it resets to that
value, so every UI on ``afe_tx_symbol`` is a codeword and the common value of
a victim's own-wire taps never reaches the replica. Every partition receives
its own four wires and the adjacent wire of each neighbour. The top ties the west input of ``u_group0`` and the east
input of ``u_group3`` to the symbol ``00`` (level +1); their taps are
disabled by ``cfg_nbr_en`` at reset.

Training PRBS
-------------

While ``train_en`` is set, the encoder sends a PRBS in place of adapter data.
Each group's 12 bits per cycle come from a 12-bit-per-cycle LFSR; group ``g``
sends the same sequence as group 0 delayed by ``8g`` cycles, so that
neighbouring wires are uncorrelated. The polynomial follows the die role:

========= ===================== ==========================
die_role  sends                  checker expects
========= ===================== ==========================
0         PRBS15 (x^15+x^14+1)   PRBS23 (x^23+x^18+1)
1         PRBS23 (x^23+x^18+1)   PRBS15 (x^15+x^14+1)
========= ===================== ==========================

The bit order within a cycle is the bit order of the group word: bit 0 is
the oldest. The LFSRs are loaded with all ones in the first cycle of
training, in which the encoder still sends the last adapter word taken, and
hold them in the second. The first bit sent is the first bit that the
recurrence computes from them, so the first word of either sequence is
0x000, sent in the second cycle of training.

Each group's checker tests the expected polynomial's recurrence on its
received 12-bit words (for PRBS23, ``b[n] = b[n-23] xor b[n-18]``). It locks
after 64 consecutive cycles without an error and unlocks after 4 cycles in
any window of 64 with errors. A die whose far end is silent, or which
receives only its own echo, never locks, because its own pattern does not
satisfy the other recurrence.

Error counts
------------

Training is the run of link cycles in which ``train_en`` is set in the link
copy, and ``adapter_tx_ready`` is low in exactly these cycles outside link
reset and the 4 cycles after it.

From release 1.1 each checker also counts errors, so that margining firmware
can measure an error ratio during training. Group ``g`` has a 16-bit count
that adds one in every link cycle in which its checker flags an error (the
same flag that the lock uses: a failed recurrence or 23 zeros in a row) while
``train_en`` is set and the checker's history is complete. The count
saturates at 0xFFFF. Neither the counts nor the checkers are clock-gated.

The history is complete from the third link cycle of training. In the first
cycle after ``train_en`` rises the 23-bit history is still clear, and in the
second it holds only one received word, so errors in those two cycles are
artefacts and are not counted. We take the completeness from the training
start counter that the sources already have: the checker counts when
``train_en`` is set, the cycle is not the restart cycle, and the start
counter is not zero. The start counter can still hold 24 from an earlier
training in the restart cycle, which is why that cycle is named apart.

A group whose received word is the same in every cycle, which is what an
idle or stuck receiver gives, counts every cycle of training from the third.
Such a word fails the recurrence in every cycle, because neither polynomial
has a factor in common with x^12 + 1, and an all-zero word is flagged by the
zero run. Words without a pattern, such as noise or our own echo, pass one of
the recurrences by chance in about one cycle in 4,096, so they count all but
about one cycle in 4,096. No recurrence checker can tell such a cycle from a
good one.

A count is a count of cycles, not of bits. A single received bit error at
stream bit ``n`` fails its own recurrence and those of the two later bits that
use it (``n+18`` and ``n+23`` for PRBS23, ``n+14`` and ``n+15`` for PRBS15).
These fall in the cycle of the error and the next two, so an isolated bit
error adds 2 or 3 to the count, according to its position ``p`` in the word
(bit 0 is the oldest):

=========================== ========================= =========
checker expects             ``p``                      adds
=========================== ========================= =========
PRBS23 (``die_role`` 0)     0, 6 to 11                 2
PRBS23 (``die_role`` 0)     1 to 5                     3
PRBS15 (``die_role`` 1)     0 to 8, 10, 11             2
PRBS15 (``die_role`` 1)     9                          3
=========================== ========================= =========

There is one exception in each PRBS23 period: the single one between a run of
22 zeros and a run of 17 zeros. Lost, it makes a run of 40 zeros, which the
zero-run flag marks in a further cycle, so it adds 3 at every ``p`` but 0.

On average an isolated bit error adds 29/12 (PRBS23) or 25/12 (PRBS15).
Errors closer together than the polynomial's length share cycles, so at
error ratios above about 10^-3 the count undercounts bits. The count also
holds the acquisition: the far end's group ``g`` sends all-zero words for its
first ``8g`` cycles, and channel delay and the skew between the two dies'
``train_en`` add more. Firmware therefore reads both registers once all four
groups are locked, which clears them, and counts the training cycles from
that read. It estimates the bit error ratio of a group as
``count / (2.42 x 12 x cycles)`` for PRBS23 and
``count / (2.08 x 12 x cycles)`` for PRBS15.

The counts are read in pairs through two link-backed registers,
ERROR_COUNT01 and ERROR_COUNT23 (interface specification, "Registers"). The
link side samples both counts of the pair and clears them in the link cycle
in which it takes the read request, the same cycle in which it would sample
LINK_STATUS. An error in that cycle is not lost: the count restarts at one
instead of zero, so each flagged cycle is returned by exactly one read unless
the count saturated first. A saturated count stays at 0xFFFF until it is
read. The read kind and the pair select cross with the request, from two
fabric registers that are loaded when a read starts and that the fabric reset
does not clear, so a request that reaches the link side always names the
pair that was asked for.

A count read never meets a configuration copy, because a link-backed read
starts only when no copy is pending, and the restart cycle of a training
start comes several link cycles before the sampling cycle of any read
that follows the copy.

=================================================== =====================================================
event                                               counts
=================================================== =====================================================
``train_en`` falls                                  held while training is off
``train_en`` rises again                            held; counting resumes in the third cycle
``die_role`` changes while ``train_en`` is set      counting goes on; the sources do not restart, so
                                                    the count takes the mismatch. Firmware changes
                                                    ``die_role`` only with ``train_en`` clear
read of a pair, error in the sampling cycle         read returns the count before that cycle; the
                                                    count restarts at 1
read of a pair at 0xFFFF                            returns 0xFFFF; the count restarts at 0 or 1
link reset alone, in mid-count                      cleared with the link domain. A read in the first
                                                    cycle after the reset ends gets ERROR, because
                                                    link-ready is still low, and clears nothing.
                                                    Counting restarts in the third cycle after the
                                                    copy that follows link-ready rising, if
                                                    CONTROL.train_en is set, and the first read
                                                    after link-ready rises waits for that copy
fabric reset alone, no count read pending           held. Link-ready is cleared by the fabric reset,
                                                    so a read in the first cycle after the reset ends
                                                    gets ERROR and clears nothing. The copy that
                                                    follows link-ready rising sends the reset file,
                                                    whose ``train_en`` is clear, so counting stops
                                                    there and the counts hold until read. That copy
                                                    also clears ``trained`` and ``aligned``. A read
                                                    that starts once STATUS.link_ready is 1 waits for
                                                    that copy, then returns them
fabric reset during a pending count read            the pair that the read selected is lost, see below
count read while link-ready is 0                    ERROR, no request raised, nothing cleared
link reset during a pending count read              cleared by the reset; the read ends with ERROR,
                                                    or with OKAY and the sampled counts if they had
                                                    crossed back before link-ready fell
=================================================== =====================================================

A count read is pending from the fabric edge that raises the read request
(the edge that ends the cycle in which the target starts the read, at the
earliest the second wait cycle of the data phase) to the edge that ends the
data phase (``ahb_hreadyout`` high). The fabric side clears the request at
the first fabric edge after ``fabric_rst_n`` falls. A fabric reset that falls
before the edge that raises the request loses nothing, because no request
leaves the fabric domain. One that falls after that edge leaves the request
high for at least one fabric cycle (1.25 ns). The link period (0.941 ns) is
shorter, so at least one link edge samples the request at least 0.15 ns
from either of its edges, and the link side takes it. It samples and clears
the selected pair, and the result is never returned, because the target is
in reset. The counts of that pair up to the sampling cycle are lost, and the
other pair is untouched. This argument needs the link clock to be faster
than the fabric clock, as the requirements set them.

Group deskew
------------

Once all four checkers are locked, the deskew compares each group's words
with a history of group 0's words and finds its lag relative to group 0 (-3
to +3 cycles, after the intended ``8g``). It then sets each group's delay
(0 to 3 cycles) so that all four groups leave aligned. The latest group
gets delay 0. The delays stay fixed while training is off. The far end's
skew between groups must lie within 3 cycles.

In the cycle in which it sets the delays the deskew sets ``aligned``
(LINK_STATUS bit 3). Link reset clears it, and so do the first cycle of each
training and the first configuration copy that lands after a fabric reset
begins. Between
these it stands, even if checkers unlock. The far die trains on our PRBS and
may end its training first, and its data then unlock our checkers, so a
flag that fell with the locks would leave our die untrained whenever the far
die stops first. A lag is taken after 15
matching cycles, so ``aligned`` rises 17 cycles after all four groups lock at
the earliest. The delays only change while all four checkers are locked, so
a flag that stands always belongs to delays that this training set.

Trained flag and ``adapter_rx_valid``
-------------------------------------

A link-domain ``trained`` flag is set or cleared at each fall of
``train_en`` by whether the training completed: it takes the value of
``aligned``, so a training that never set its delays clears it. Firmware
therefore waits for LINK_STATUS.aligned before it clears ``train_en``.
``adapter_rx_valid`` is high while ``trained`` is set and training is off,
from the cycle after ``trained`` has taken its new value, so no word is
marked valid on the flag of an earlier training.

Link reset clears the flag, and it stays clear whatever the copied registers
hold, so the block never marks words valid with cleared taps. The first
configuration copy that lands after a fabric reset begins also clears it,
together with ``aligned``. The copies after a fabric reset carry the reset
file, whose echo delay, reference level and step need not be those the taps
were trained on, so words decided after them would be marked valid without a
training behind them. The fabric side sets a flag at its first edge in reset
and holds it until a copy has landed, and the link takes it with the file on
the synchronized request. A copy that was in flight when the reset began can
therefore land inside the reset and clear the flags there, which is safe,
because such a copy can already carry the file as the reset leaves it. In both cases firmware must
train again, and the far die with it.

Capture buffer
--------------

Two ``fakeram_256x64`` behind ``sram_256x64`` hold 512 entries of the
selected group's ``capture_data`` (bits ``[59:0]`` of an entry, upper bits
zero). An arming edge (``capture_arm`` rising in the link copy) starts
writing at entry 0. In count mode the buffer stops after 512 entries. In
trigger mode it writes round the 512 entries until ``capture_trigger`` rises,
then writes ``capture_post`` more entries and stops. A ``capture_trigger``
rise in the same copy as the arming edge is the trigger: entries 0 to
``capture_post`` are written. The link domain reports ``capture_done``,
``capture_running`` and the next write entry. The next write entry counts
modulo 512, so it reads 0 after a count-mode capture of 512 entries.

Top latencies
-------------

The latencies below were measured by the testbench and are held by it where
the requirements set a bound. The testbench counts the receive path from the
partition's sample port register; counted from the ``afe_rx_sample`` pins it
takes one cycle more.

============================================== ==================================
path                                           latency
============================================== ==================================
adapter word taken to ``afe_tx_symbol``        4 link cycles
``afe_rx_sample`` pins to ``rx_data``          7 link cycles, 6 from the sample
                                               port register
partition ``rx_data`` to ``adapter_rx_data``   2 link cycles plus the group's
                                               deskew delay (0 to 3)
``afe_rx_sample`` pins to ``adapter_rx_data``  9 link cycles before deskew, 8
                                               from the sample port register
link reset release to ``adapter_tx_ready``     6 link edges
configuration copy, write to link copy         about 3 link edges after the write
                                               edge, one more to the partitions
``link_ready`` fall after ``link_rst_n`` falls acts at the third fabric edge
pending link-backed read when link-ready falls ERROR 2 fabric cycles later
============================================== ==================================

The AHB target decodes every accepted transfer in one wait cycle, so
``ahb_hreadyout`` comes from a register, gated only by the fabric reset as
the interface specification states. A transfer taken at the first or second
fabric edge after ``fabric_rst_n`` rises, while the reset synchronizer still
holds the target, is kept in the address-phase registers and decoded in the
first cycle out of reset, with its wait cycle. No transfer may start while
``fabric_rst_n`` is low. An ERROR response is one OKAY wait
followed by the usual two ERROR cycles. Writes to read-only registers are
ignored with OKAY. Words taken in the last 4 link cycles before a link reset
are lost in the pipeline.

Clocks, resets and crossings
============================

Clocks
------

========== ============ ========== =====================================
clock      func         shift      domain
========== ============ ========== =====================================
link_clk   0.941 ns     10 ns      partitions and the top's link logic
fabric_clk 1.25 ns      10 ns      AHB target and register file
========== ============ ========== =====================================

The clocks are asynchronous. Uncertainty is 30 ps for setup and 10 ps for
hold in both modes.

Resets
------

``link_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
through a two-stage reset synchronizer in their own domain, one in each
partition and one at the top for each domain. All other registers take a
synchronous reset from the synchronizer output, because ASAP7 scan flops
have no asynchronous reset. Each clock gate's enable includes its domain's
reset, so every register behind a gate is reset.

========== ============================ ======================================
reset      minimum low time             effect alone
========== ============================ ======================================
link       16 link_clk and 4 fabric_clk  link domain to reset values, taps
                                         cleared, ``trained`` and
                                         ``aligned`` cleared,
                                         link-ready falls
fabric     16 fabric_clk and 8 link_clk  register file to reset values, any
                                         AHB access ends, the whole file is
                                         copied to the link after release,
                                         and that copy clears ``trained``
                                         and ``aligned``
========== ============================ ======================================

Both clocks run during a reset of the minimum length. The link minimum covers
the synchronizer, the 8-cycle partition pipeline and the fabric-side
synchronizer of link-ready. A longer link reset with ``link_clk`` stopped is
allowed: link-ready falls at once, and the fabric side answers link-backed
reads with ERROR.

In link reset the link copy takes the register file's reset values, so the
partitions run on them until the copy that follows ``link_ready`` rising.

Link-ready
----------

The link domain raises ``link_alive`` 4 cycles after its reset is released.
It crosses into the fabric domain through a synchronizer whose two stages
are cleared asynchronously by ``link_rst_n``, followed by two fabric_clk
registers without that clear. Only the last register, ``link_ready``, feeds
the AHB logic, so every fabric register sees one fall, at a fabric_clk edge,
two cycles after the clear.

While ``link_ready`` is low, a link-backed read ends with an ERROR response
and raises no request, a pending request ends with ERROR, and writes to
copied registers update the register file only. When ``link_ready`` rises,
and when the fabric domain leaves reset, the whole copied set is sent to the
link before any link-backed read is started.

Configuration crossing
----------------------

The copied registers cross from fabric to link as one set under a four-phase
request and acknowledge (scheme ``qualified``). The fabric holds the set
stable from the request until the acknowledge returns. The link domain loads
its copy in the cycle after the synchronized request rises and holds it
static until the next copy. A write to a copied register while a copy is
pending waits (``ahb_hreadyout`` low) until the copy completes, then is
performed and starts a new copy, so the link copy only ever holds whole
written values and ends at the last one.

Readback crossing
-----------------

Coefficient, capture, link status and error count reads are link-backed.
The fabric side holds an index and a request, the link side performs the
read, holds the result and raises the acknowledge, and the AHB target
inserts wait states until the result has crossed. The read kind has two
bits: status, coefficient, capture and, from release 1.1, error count. A
count read also carries the pair select (address bit 2). The kind and the
pair select are loaded into two fabric registers when the read starts, and
the fabric reset does not clear them (see "Error counts"). The link side clears the pair it samples with a one-cycle
strobe in the sampling cycle.

Clock gating
------------

Clock gates (``clock_gate`` on ``ICGx1_ASAP7_75t_R``) cut the clock of each
wire's LMS accumulators when the wire is frozen, of each floating window when
it is disabled, and of the capture path when it is idle. Each gate's enable
includes its domain's synchronous reset, and its test enable is ``scan_en``.

Scan
----

Every flip-flop but the synchronizers is on a scan chain. Each partition has
four chains, and the top has two in the link domain and two in the fabric
domain. Shift mode drives both clocks at 10 ns with ``scan_en`` high. Capture
uses the functional constraints. No chain ends on a synchronizer's first
stage.

Timing budgets
==============

The partition is closed on its own against one set of port budgets, and the
top is closed against the same set from the other side. Every budget counts
from the mean clock arrival at the registers of its own level, so the
insertion delay of either clock tree drops out and only the time between the
two registers is shared. The first set below was written before the first
full assembly and revised once from its flat timing, as the next section
describes.

==================================================== ====== ======== ========
partition ports                                      edge   max (ps) min (ps)
==================================================== ====== ======== ========
``afe_rx_sample`` (in), ``afe_tx_symbol`` (out)      south  360      0
``tx_symbol``, ``cfg_*``, ``coef_index`` (in)        north  565      0
``rx_data``, ``capture_data``, ``coef_value`` (out)  north  565      0
``scan_in`` (in), ``scan_out`` (out)                 north  565      0
``link_rst_n`` (in)                                  north  0        0
==================================================== ====== ======== ========

The ``afe_`` pins connect straight to the top's ports on the south die edge,
whose outside budget is 330 ps. Between a top port and the partition pin lie
at most 12 um of wire and one buffer. The wire adds under 1 ps (about 0.24 kohm
and 2 fF on M4 or M5), and a BUFx2 at the SS corner takes 20 to 30 ps, so we
allow 30 ps and set 360 ps at the partition pin. A sample then has
941 - 30 - 360 = 551 ps from the pin to its port register, and a symbol the
same from its output register to the pin.

The routed top showed the buffer slower than that: an RVT BUFx4 took 40 ps
from an AFE sample port at SS (run 117). Each sample port buffer is now an
SLVT BUFx4 placed in the south channel straight above its port, and neither
of its nets takes hold buffers, since the sample reaches the partition after
the partition's mean clock at FF through the buffer alone. In run 118 the
samples reach the pins with 9.6 to 13.7 ps to spare at SS and 7.6 to 9.2 ps
after the mean at FF.

Every north port is registered at both levels, so its path runs from a
register at one level to a register at the other within one period. Of the
911 ps left after the 30 ps setup uncertainty, the top takes 565 ps (60% of
the period) for its clock-to-output, its route along the north band and its
repeaters, and the partition keeps 346 ps for the short path between its pin
and its port register. For example, a bit of ``tx_symbol`` leaves the
encoder's register, reaches the partition pin at most 565 ps later, and must
then reach the symbol port register within 346 ps less that register's setup
time.

The link reset is asynchronous. It gets an input delay of 0 so that every
input has one, and a bound of 941 ps on its reach to the two stages of the
partition's reset synchronizer, without a hold check. ``scan_en`` is held at 0
in functional mode and at 1 in shift mode. In shift mode (10 ns) the scan
ports and all data ports get 4,000 ps, 40% of the period.

Inputs are driven by BUFx2_ASAP7_75t_R, and the clock and reset by
BUFx4_ASAP7_75t_R. South outputs load 4 fF (12 um of wire at 0.17 fF/um and
one input), north outputs 6 fF (about 25 um and one input). Output slew is
held to 100 ps, so that the top can rely on the partition's timing view at its
pins. The timing views are written from a copy of the constraints without the
driving cells, because a view would otherwise count the driving cell into
every arc.

Cells and nets carry 5% derates, early and late. The ``fakeregfile_128x64``
has a typical view only, so its arcs and checks carry 10%, and every figure
that rests on the memories is an estimate.

Budget revision
---------------

The one revision comes from the flat timing of the first full assembly: the
routed top of run 108 with the partition of run 016, both netlists and their
extracted parasitics in one session a corner (``make flat-timing``). The whole
design met timing there (setup +6.7 ps at SS, hold +3.0 ps at FF), and paths
inside each copy had exactly the slack of the partition alone. The arrival at
the partition pins, counted from the mean clock arrival at the partition's
registers, overran the first set in four places:

============================ ============== ============ ============
partition ports              measured (ps)  first set    revised
============================ ============== ============ ============
``afe_rx_sample`` (in)       355 to 366     360          370
north outputs                up to 364      565 outside  545 outside
                             inside         (346 inside) (366 inside)
``link_rst_n`` (in)          155 to 314     0            350
shift-mode inputs            up to 4,258    4,000        4,300
============================ ============== ============ ============

The AFE samples reach the partition 6 ps later than the 30 ps that the first
set left for the top's port buffer, so the top now keeps 40 ps. The north
outputs (``coef_value`` and ``capture_data``) take up to 18 ps more inside the
partition than the first set allowed, while the top's side of the same paths
kept at least 71 ps, so 20 ps moves from the top's share to the partition.
The link reset crosses the die in the top's buffer tree before it reaches the
partition pins, so the partition's bound of one period from its pin becomes
591 ps (941 less 350). In shift mode the top adds its own route behind the
4,000 ps outside budget, so partition inputs get 4,300 ps. All other budgets
stand. The revised set is in the partition's constraints and in its sign-off
configuration, and the flat report of this revision is kept in
``runs/excerpts/flat_timing_108.txt``.

Budget check in flat timing
---------------------------

``make flat-timing`` times both levels flat, each copy with the partition's
own parasitics, and compares every copy's pins with the revised set. For each
copy, interface, mode and corner it reports the worst boundary slack, the
latest arrival (setup at SS) or earliest arrival (hold at FF) at the
partition pins, and the tightest required time there. Both times count from
the mean clock arrival at the copy's registers:

- The arrival counts from the mean on its own side, late for setup and early
  for hold. The variation of both trees up to the registers then drops out,
  as in each level's own check, and the arrival margin is the share of the
  driving level: the top for inputs, the partition for outputs.
- The required time counts from the mean on the capture side, early for
  setup and late for hold. Its margin is the share of the receiving level.
- What the slack holds beyond both margins is the clock term, the early and
  late spread between the two levels' registers, which neither budget covers.
- The link reset counts from the top's port, as its bound does.

The top's own port budgets count from the mean clock arrival at the top's
registers. Timed flat, the design also holds the partitions' registers,
which would move that mean, so the flat script names the top register
nearest the top's own mean as the reference of the top's port delays.

The first form of the report gave only the arrival, counted outputs from the
capture-side mean, and let the top's ports count from the mean of all
registers. Run 116 read the AFE inputs 76 ps over their budget with at least
+228.6 ps of slack. The arrival was measured rightly: the top had put two
hold buffers behind every AFE port buffer, so a sample took 112 ps from the
port to the partition pin at SS against the top's share of 40 ps. The slack
stayed large because the partition's path from the pin to its port register
takes about 130 of the 551 ps that it is given, which only a required-time
margin shows. Three faults of measurement came with it. The top's ports
were referred to a partition register, 8 ps off at SS and 15 ps at FF. The
outputs carried the whole flat tree's early and late spread (about 45 ps at
SS), which the partition's own check never sees. The link reset's input
delays took a reference register, so that the reset started at that
register's clock arrival while its one-period bound ignores clock latency,
and the bound was short by the whole insertion delay at both levels. The
input delays of both resets now take no reference register, and the top
bounds its own share of the link reset, 350 ps to the partition pins.

``make flat-timing`` fails where a copy misses the set on either side or where
flat slack is negative, and ``make flat-timing-negative`` shows the check
failing on a budget set whose AFE input budget is cut to 200 ps.

We recomputed the comparison for the first assembly with the corrected
report, on a rebuild of run 110 (``build/flat_110_rebuilt``). The partition
rebuilt exactly. The top did not (12,837 cells against 12,249), probably
because it had been synthesized against views that were never committed, so
the top's own figures below are those of the rebuild. Each revised figure
stands on it:

=============================== ============================== ==========
revised figure                  measured on the rebuild        stands
=============================== ============================== ==========
AFE inputs, 370 ps              arrival margin +27 to +42 ps   yes
north outputs, 545 ps outside   partition's margin +59 ps or   yes
                                more, top's +54 ps or more
``link_rst_n``, 350 ps          top's margin +62 to +204 ps    yes
shift-mode inputs, 4,300 ps     top's margin +43 ps or more    yes
=============================== ============================== ==========

The rebuild misses in the top's own shares, not in the set. Its AFE outputs
miss by up to 175 ps (before the symbol port buffers were held at BUFx6f),
its scan outputs in functional mode by
up to 91 ps, and its AFE samples arrive up to 17 ps early at FF, where the
top's registers ran ahead of the partitions' before the LVT tree and the
clock balance. In shift mode the outputs miss by up to 386 ps, because the
top's ports kept the same 4,000 ps outside as the partitions' outputs. The
top's ports that a partition drives now keep 3,700 ps in shift mode, as the
partitions' shift inputs got 4,300 ps behind the top's 4,000, and the
partition set is unchanged. Runs 117 and 118 fixed the rest at the top.

Size and power by unit
======================

With five fraction bits in every coefficient and replica tree, the
partition synthesizes to 68,731 standard cells and the two window memories
at ``DENSE_TAPS`` = 3, 10,143 of them flops, and draws an estimated 59.5 mW
at the workload, the block 256.3 mW (run 150). The breakdown below is that of
the whole-LSB design at RTL freeze, which sized the outline. It synthesized
to 56,101 cells at ``DENSE_TAPS`` = 3, which are 56,099 standard cells and
the two window memories. 8,811 of them are flops.
The LMS taps and the replica trees hold 85% of the cells and 73% of the
flops, and both grow with the number of taps. One step of ``DENSE_TAPS`` adds
six taps to every wire and about 12,400 cells and 1,310 flops to the
partition. At the workload a partition draws 52.6 mW and the whole block
228.4 mW. A third of the partition's power is the window memories, whose
figure rests on the kit's placeholder model and the 3 mW we add for each, so
it is an estimate. The replica trees draw another 27%.

``DENSE_TAPS`` is set in one place, the parameter of ``lane_group``
(``rtl/lane_group/lane_group.sv``, value 3). The units below it
(``lms_tap_bank``, ``wire_replica``, ``symbol_history``, ``coef_readback``)
declare a default of 4, but ``lane_group`` always passes its own value, and
the top instantiates the partitions without overriding it. The design
descriptions in ``designs/`` do not set it. The reference model has its own
constant, also 3.

Partition cells by unit
-----------------------

Columns marked (3) and (4) are at ``DENSE_TAPS`` = 3 and 4. The first two
pairs are the project's synthesis, flattened as the flow builds it, and the
figures at 4 come from the same script and RTL with the top parameter set to
4. The last two columns are a second synthesis that keeps every module, given
as a cross-check of the attribution.

==================================== ====== ===== ====== ====== ====== ======
unit                                 cells  flops cells  flops  kept   kept
                                     (3)    (3)   (4)    (4)    (3)    (4)
==================================== ====== ===== ====== ====== ====== ======
LMS taps                             29,641 4,576 37,083 5,632  31,052 38,100
replica trees                        18,070 1,856 23,033 2,080  19,269 23,349
sample registers                     385    192   384    192    391    385
symbol history                       2,962  1,128 2,996  1,158  2,983  3,020
floating windows and row pointer     1,546  532   1,547  532    1,476  1,488
slicer and decoder                   1,196  168   1,225  168    1,180  1,212
capture path                         659    224   711    224    614    620
coefficient readback                 1,354  26    1,219  26     1,259  1,461
configuration and leak timer         265    107   265    107    267    267
reset synchronizer and clock gates   16     2     16     2      16     16
window memories                      2      0     2      0      16     16
tied scan outputs                    5      0     5      0      5      5
total                                56,101 8,811 68,486 10,121 58,528 69,939
==================================== ====== ===== ====== ====== ====== ======

The totals are those of the synthesis reports (56,101 cells, 8,811 flops and
8,944.5 um2 at 3, 68,486 cells, 10,121 flops and 10,604.0 um2 at 4), and the
netlist at 3 is the one that run 018 signed off, byte for byte. Its 56,101
cells are the 56,099 of the sign-off's ``synth_cells`` and the two memories.
The 70,167 cells at four taps quoted for the first syntheses has no run
record behind it, and runs 001 and 002 gave 71,443 and 70,249 on the RTL of
that time. The frozen RTL gives 68,486 at 4, which is 1,681 (2.4%) less.

The synthesis that keeps every module counts 4.3% more cells at 3 and 2.1%
more at 4, mainly inverters (2,784 and 2,453 more, against 491 and 642 fewer
buffers), and most of them in the taps. The kit's flops give only QN, and a
kept module drives its outputs at their own polarity, so an inverter sits on
each ``coef_pair`` bit at the border of the tap bank, where the flat netlist
can fold the inversion into the logic that reads it. Every unit of more than 2,000 cells agrees with the flat count within 7%.
The smaller units move by up to 20% (the readback at 4), which we have not
traced further. In the kept run the window memory wrappers also hold 14
inverters.

What sets the counts
--------------------

With ``D`` = ``DENSE_TAPS`` a wire has ``T = 6 D + 8`` taps, so 26 at 3 and
32 at 4, and the partition has four times as many.

==================================== ===== ===== ==========================================================
unit                                 flops flops what sets them
                                     (3)   (4)
==================================== ===== ===== ==========================================================
LMS taps                             4,576 5,632 44 flops a tap (18-bit accumulator, 8-bit coefficient, 18-bit
                                                 pair of c and 3c) over 104 or 128 taps
replica trees                        1,856 2,080 116 or 130 flops in each of 16 trees (4 wires x 4 UI)
sample registers                     192   192   96-bit port register and its copy for the trees
symbol history                       1,128 1,158 port register, history, delayed rows, sign rows and tap
                                                 selects (see below)
floating windows and row pointer     532   532   262 a window and the 8-bit write pointer
slicer and decoder                   184   184   12 subchannel signs, 16 x 8 held residuals, 12 ``rx_data``
                                                 bits, 16 error signs and their 16 zero flags
capture path                         224   224   12 wire selects, 5 x 24 sample stages, 32 residual bits, 60
                                                 capture bits
coefficient readback                 26    26    8-bit index and 18-bit value
configuration and leak timer         103   103   70 configuration port bits (step and leak held decoded, 16
                                                 and 15 bits), 18-bit leak counter and 15 leak flags
reset synchronizer and clock gates   2     2     two synchronizer stages, and six clock gates (four for the
                                                 wires, two for the windows)
==================================== ===== ===== ==========================================================

Taps. A tap costs about 285 cells at 3 and 290 at 4, of which 44 are flops.
The rest is the one-cycle update: a 16-way pick of the three accumulator bits
at the step size, the sum of four sign products and the leak, two 20-bit run
chains for the carry and the borrow above the step bit, and saturation. The
10-bit adder for 3c and the coefficient registers make up the remainder.
Release 1.6 adds the zero error's gating to the sum of sign products and an
11-bit rounding increment to every coefficient, about 4,900 cells in all.
Written as a select between the coefficient and its increment, the rounding
synthesized to 1,487 fewer cells than the released form, which adds the
round bit (run 148).
The taps grow by 7,442 cells and 1,056 flops from 3 to 4.

Trees. Each tree adds ``T + 1`` operands (a 10-bit product for every tap and
the 6-bit sample), 27 at 3 and 33 at 4. Four compressor levels in the first
cycle leave 6 or 7 operands of 73 or 86 bits, which are registered with the
5 or 6 carry bits that enter later. The second stage ends in a 15-bit sum and
carry pair, 15 bits being set by the largest sum (``T`` x 384 + 32), and the
third cycle registers the 8-bit residual. That gives 73 + 5 + 30 + 8 = 116
flops a tree at 3 and 86 + 6 + 30 + 8 = 130 at 4. The cells are mostly the
product selects (10 bits a tap) and full adders, about 1,130 a tree at 3 and
1,440 at 4, so the trees grow by 4,963 cells from 3 to 4.

Symbol history. The 48-bit port register and 16 rows of 48-bit history hold
816 bits, less 12 that are never read (the oldest row's first UI). Two
delayed rows of 48 bits and six sign rows of 24 bits follow, less the bits
that no tap position reaches. The tap selects are 6 aggressors x (``D`` + 3)
positions x 3 bits, 108 at 3 and 126 at 4, and they account for most of the
growth. The gates are the reset gates of these registers and the bulk-delay
multiplexers, which pick two of the 16 rows and shift them by 0 to 3 UI.

Readback. The value is an 18-bit multiplexer over the 4 x ``T`` accumulators.
Its count varies by about 250 cells between the runs (1,219 to 1,461), which
we have not traced.

The windows, slicer, capture path, configuration and sample registers do not
depend on ``DENSE_TAPS``, and their counts stay within a few percent between
the two runs.

Reset. Every register takes a synchronous reset, because the kit's scan flops
have no reset pin. In the netlist at 3, 6,127 gates read the reset, and 6,313
of the 8,811 flops take their D input from one of them, mostly a two-input
AND or NOR (5,661). About one cell in nine of the partition is therefore a
reset gate. The largest groups are in the taps (2,661 flops, 2,600 of them
coefficient registers), the trees' pipeline registers (1,724) and the symbol
history (1,044).

Top cells by unit
-----------------

The top's own synthesis (partitions as black boxes with their timing view)
gives 7,616 cells, of which 7,610 are standard cells, with 2,306 flops. A
synthesis that keeps every module gives the same totals.

============================== ===== ===== ===== ===========================================================
unit                           cells flops kept  what sets the flops
============================== ===== ===== ===== ===========================================================
AHB target and register file   1,126 271   1,114 198-bit register file (4 groups x 45 bits, 18 control bits),
                                                 32-bit read data, 12-bit address, read indexes, state
configuration crossing         606   206   605   198-bit link copy, request and acknowledge with their
                                                 synchronizers
readback crossing              433   128   440   4 x 18-bit coefficient arrival, 32-bit read data, index and
                                                 handshake
link-ready                     21    9     21    alive count, flags and two synchronizers
codeword encoder               852   179   757   48-bit word, 128-bit symbol register (16 wires x 4 UI x 2)
training PRBS                  1,531 502   1,627 4 generators of 23 bits, 4 checkers with a 23-bit history, a
                                                 64-bit error window and counts
group deskew                   2,075 671   2,079 27 x 12-bit history of group 0, 4 x 3 x 12-bit delay lines,
                                                 3 x 7 x 4-bit streak counters, 48-bit group word, 49 output
                                                 bits
capture buffer                 953   336   952   4 x 60-bit arrival registers, 60-bit write data, pointers
reset synchronizers            7     4     7     two stages in each domain
capture memories               2     0     4     two ``fakeram_256x64``
partitions                     4     0     4     black boxes
tie cells                      6     0     6
total                          7,616 2,306 7,616
============================== ===== ===== ===== ===========================================================

Power by level
--------------

The figures are at the workload (``test=workload``, seed 1), in the ``func``
mode at the typical corner with extracted parasitics, as the sign-off
measures them. The partition's figure is that of run 018. The top's own
figure comes from the power item of a sign-off run on run 117's layout.
That run stopped after the item had finished (every one of 39,149 pins
annotated), but before it wrote its report, so we summed its table by
instance and added the 2.5 mW stated for each capture memory.

============================================ ========= ========== ==========
level                                        instances each (mW)  total (mW)
============================================ ========= ========== ==========
partition ``lane_group``                     4         52.58      210.32
top ``canceller``, own cells and memories    1         18.09      18.09
block                                                             228.41
============================================ ========= ========== ==========

The recorded top sign-offs (runs 113 and 115) gave 227.3 and 227.1 mW with
52.17 mW a partition, so 18.6 and 18.5 mW for the top's own logic. The first
estimate of 110 to 120 mW, later 109 mW for the drop analysis, took 25 mW a
partition including its memories. The measured partition draws 2.1 times
that. Across the block the ten memories account for 82.0 mW (36%), the 64
replica trees for 57.1 mW and the 416 taps for 35.8 mW.

Partition power by unit
-----------------------

These are the cells of the signed-off layout (63,280 with the memories, after
the scan swap, clock tree, repair buffers and tie cells). The clock tree and
the scan enable tree are rows of their own, and the repair and hold buffers
count with the unit that they serve.

==================================== ====== ======== ========= ======= ====== =====
unit                                 cells  internal switching leakage total  share
                                            (mW)     (mW)      (mW)    (mW)
==================================== ====== ======== ========= ======= ====== =====
LMS taps                             31,598 6.993    1.861     0.085   8.939  17.0%
replica trees                        20,178 7.257    7.011     0.020   14.287 27.2%
sample registers                     733    0.518    0.134     0.000   0.652  1.2%
symbol history                       3,458  2.355    0.745     0.001   3.101  5.9%
floating windows and row pointer     1,743  1.094    0.339     0.001   1.434  2.7%
slicer and decoder                   1,324  0.515    0.436     0.001   0.952  1.8%
capture path                         831    0.502    0.266     0.001   0.769  1.5%
coefficient readback                 1,504  0.041    0.014     0.004   0.059  0.1%
configuration and leak timer         418    0.139    0.003     0.000   0.143  0.3%
reset synchronizer and clock gates   21     0.009    0.004     0.000   0.013  0.0%
window memories (see below)          194    11.423   0.075     0.258   17.756 33.8%
clock tree                           238    1.073    3.232     0.001   4.306  8.2%
scan enable and chains               1,036  0.068    0.038     0.002   0.108  0.2%
tied scan outputs                    4      0.008    0.052     0.000   0.060  0.1%
total                                63,280 31.994   14.213    0.372   52.579
==================================== ====== ======== ========= ======= ====== =====

The window memories' row holds the two macros and the 192 tie cells that the
layout puts on their constant data, mask and enable pins. Its total includes the 3 mW
that we state for each memory (6.000 mW) on top of the kit's model, whose
clock pins alone draw 5.71 mW a memory (1.345 pJ on each edge of both
clocks). The flops draw 15.18 mW of the partition (6.17 mW in the taps,
4.03 mW in the trees, 2.41 mW in the symbol history). In the trees switching
power is about as large as internal power, since their carry-save sums follow
the samples in every cycle.

Top power by unit
-----------------

The top's layout has 10,595 cells, with the four partitions and the two
capture memories. The partitions draw nothing in this table (their views
carry no power), and they count in the level table above.

============================== ====== ======== ========= ======= ======
unit                           cells  internal switching leakage total
                                      (mW)     (mW)      (mW)    (mW)
============================== ====== ======== ========= ======= ======
AHB target and register file   1,283  0.261    0.003     0.000   0.264
configuration crossing         872    0.260    0.003     0.000   0.263
readback crossing              586    0.172    0.031     0.001   0.204
link-ready                     25     0.010    0.000     0.000   0.010
codeword encoder               1,120  0.457    0.434     0.000   0.891
training PRBS                  1,615  0.717    0.092     0.001   0.810
group deskew                   2,243  1.444    0.541     0.000   1.985
capture buffer                 1,459  0.269    0.468     0.000   0.738
reset synchronizers            21     0.005    0.000     0.000   0.005
capture memories               10     5.711    0.000     0.258   10.969
partitions                     4      0.000    0.000     0.000   0.000
clock tree                     126    0.410    0.813     0.002   1.225
scan enable and chains         375    0.066    0.049     0.000   0.115
port buffers and feedthroughs  856    0.313    0.297     0.004   0.614
total                          10,595 10.094   2.730     0.269   18.093
============================== ====== ======== ========= ======= ======

The capture memories' total includes the 2.5 mW stated for each (5.000 mW).
The port row holds the buffers that carry the AFE samples and symbols between
the south pins and the partitions.

How the counts were made
------------------------

``scripts/unit_counts.py`` reads a netlist with the kit's Liberty, flattens it
and groups every cell into the units of the tables. A cell whose instance path
names a unit goes to that unit. Registers, clock gates and memories keep
their RTL names through synthesis and layout, and in the synthesis that keeps
every module all cells do. The other cells (the gates of a flat netlist and
the layout's buffers) go to the unit whose register, clock-gate or memory
inputs they reach most, through other such cells, with each fanout pin
weighted alike. A cell that reaches only clock pins joins the clock tree row,
and one that reaches only scan pins the scan row. A cell that reaches only
ports or memory pins goes to the unit that drives it, so a memory's address
and data logic stays with the unit that drives it. With a power
table by instance the script sums each unit's power, and ``--macro-mw`` adds
the figure stated for each macro.

A cell is shared when no unit takes 90% of its fanout. Of 56,101 cells at 3,
1,648 are shared. 1,476 of them feed both the tap update and the readback
multiplexer, nearly all inverters on accumulator outputs, and they count with
the taps.

The script fails when a unit of its table has no cell or no flop in the
netlist, when a register or memory lies outside every unit, when a cell has
no Liberty, when a stated macro is not in the netlist, and when the power
table and the netlist disagree. Each of these
exits with 1. On the partition's netlist with the slicer's cells removed it
stops with ``unit "slicer and decoder" has no cell``, and with ``u_slicer``
renamed with ``u_slice.residual_held[0]$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_R) is
in no unit``. The top's netlist read as ``lane_group`` gives ``the netlist has
no module lane_group``, and the top's power table against the partition's
layout gives ``_08038_ draws power but is not in the netlist``.

The sums agree with the tools' own figures. Every synthesized netlist sums to
its synthesis report (cells, flops and area). The partition's layout sums to
the sign-off's figures of run 018: 52.579 mW in all, 31.994 mW internal,
14.213 mW switching, 0.372 mW leakage, 15.176 mW sequential and 17.756 mW in
the macros. Its cell area, 10,231.4 um2, is the report's 9,681.0 um2 and the
memories' Liberty area. The top's cells sum to 13.093 mW, which with the
5 mW stated for its memories gives 18.093 mW.

The synthesized netlists at ``DENSE_TAPS`` = 3 are those that ``make synth``
and ``make canceller-synth`` built for run 018 and the top's sign-off. The
counts and power were made from the project's root with::

    # cells and flops by unit
    python3 scripts/unit_counts.py build/lane_group/synth/lane_group.v \
        --top lane_group --liberty LIBERTY...
    python3 scripts/unit_counts.py build/canceller/synth/canceller.v \
        --top canceller --liberty LIBERTY... build/lane_group/views/lane_group_tt.lib

    # power by unit from the sign-off's table by instance
    python3 scripts/unit_counts.py build/signoff/lane_group/layout/final.v \
        --top lane_group --liberty LIBERTY... \
        --power build/signoff/lane_group/power/instances.tsv \
        --macro-mw fakeregfile_128x64=3.0
    python3 scripts/unit_counts.py build/signoff/canceller/layout/final.v \
        --top canceller --liberty LIBERTY... build/lane_group/views/lane_group_tt.lib \
        --power build/signoff/canceller/power/instances.tsv \
        --macro-mw fakeram_256x64=2.5

``LIBERTY...`` stands for the kit's typical Liberty files that the sign-off's
power item reads (INVBUF, SIMPLE, AO, OA and SEQ in RVT, LVT and SLVT) and the
two memory models. The runs at ``DENSE_TAPS`` = 4 and with every module kept
used the same synthesis script, with the top parameter set and the hierarchy
kept for counting, and they are not part of the flow.

Floorplan
=========

Outline
-------

The partition's outline is computed by the floorplan step from the netlist
that synthesis hands it, with every flop that joins a chain counted as the
scan flop that replaces it. The figures below are from run 009, the first
full-size synthesis with ``DENSE_TAPS`` = 3, and the floorplan step writes
them to ``reports/outline.rpt`` on every run.

============================================= ==========
item                                          area (um2)
============================================= ==========
56,226 standard cells as synthesized          8,395.8
scan swap, 8,809 flops (0.073 each)           642.2
two ``fakeregfile_128x64``, 8.36 x 33.6 um    561.8
well taps and end caps, about 2,480           72.4
total                                         9,672.2
core at 52% utilization                       18,600.3
============================================= ==========

The die keeps a margin of 1.08 um on every side, so a core of width ``w``
gives a 1:1.5 die when its height is ``1.5 w + 1.08`` um. Solving for the
core area and rounding to whole sites (0.054 um) and rows (0.27 um) gives a
core of 2,055 sites by 621 rows, 110.970 x 167.670 um (18,606 um2), and a die
of 113.130 x 169.830 um (1:1.501). The tap count depends on the outline, so
the step sizes the core again until the site and row counts settle, which
takes two or three passes. The kit's tap step then inserted 2,490 taps and
end caps. After the scan swap and the removal of the buffers that synthesis
placed before the cells had places, the cells, taps and memories take 51.5%
of the core.

This is larger than the first estimate of about 85 x 127 um. The synthesis
holds 8,811 flops, against about 6,000 in the first count. The taps alone
take 4,576 of them (an 18-bit accumulator, an 8-bit coefficient and the
18-bit pair of c and 3c for each of the 104 taps), and the replica trees
1,856. Four partitions with channels of at most 12 um need a die width of
about 4 x 113.1 + 5 x 12 = 513 um.

Memories
--------

Both window memories stand flush with the east core edge. The first starts at
the north core edge and the second lies 2.16 um below it. Each is moved down
by less than one M4 track (48 nm) to the first height at which its pins lie
on the M4 tracks, because the router can't reach an off-track pin. They are
unrotated (R0), so their pins on the west edge (M4) face the logic. Rows are
cut around them with a halo of 1.08 um.

The memory's M4 supply bars start 24 nm east of its pins and in line with
them, so a via dropped onto a pin from M5 shorts or crowds a bar. The first
route left 477 such markers, all at the pin edge. A 0.1 um strip along each
memory's west edge is therefore blocked on V4 and M5, and the router enters
every pin along M4 from the west, which routed without a marker.

Pins
----

All signal pins are on M5 and spread evenly over their stretch of the edge.

=============================== ==================================================================
stretch                         ports, in order from west to east
=============================== ==================================================================
south, whole edge               per wire, 0 to 3: its 24 ``afe_rx_sample`` bits, then its 8
                                ``afe_tx_symbol`` bits
north, 10 um to the middle      ``cfg_*``, ``coef_index``, ``coef_value``, ``capture_data``,
                                ``link_rst_n``
north, middle                   ``link_clk``
north, middle to 10 um          ``tx_symbol``, ``rx_data``, ``scan_en``, ``scan_in``,
from the east end               ``scan_out``
=============================== ==================================================================

Each wire's AFE pins lie in its quarter of the south edge, over that wire's
part of the group's AFE slice. The north pins keep clear of the outer 10 um
at each end, which lie under the top's keep-out in ``u_group0`` and
``u_group1``. Configuration, readback and capture are west of the clock,
toward the top's fabric logic and capture buffer in the north-west; symbols
and decisions are east of it, toward the encoder and deskew in the north
middle.

Power grid and layers
---------------------

The rails run on M1 and M2 at a pitch of 0.54 um. Straps run on M5 (0.12 um
wide) and M6 (0.288 um wide), both at a pitch of 5.4 um. The M6 straps are
the partition's supply pins, where the top's grid lands. The M5 straps pass
over the memories and drop onto their M4 supply bars. One more M5 pair runs
the full height just west of the memories' halo, because the rows between
the last regular strap and the halo are fed from their west end only, and
the memory clock buffers sit there. Without it the sign-off put the 4.25 GBd
partition's VSS drop at 0.906% against 0.8% (run 149). With the pair the
worst node is the memory itself, and the sign-off gives 0.738% (5.17 mV) at
4.25 GBd and 0.767% at 4.5 GBd (run 150). Taps
(TAPCELL_ASAP7_75t_R) stand every 25 um in each row. Signals route on M2 to
M6.

Scan chains
-----------

After the floorplan, every DFFHQNxN is swapped for the SDFHxN of the same
size, with its enable on ``scan_en``. The two stages of the reset
synchronizer have an asynchronous clear and no scan twin, so they stay off
the chains. After a first global placement driven by wire length, the core is
cut into four strips of equal flop counts, from west to east, one for each
chain. A chain runs south along the west half of its strip and back north
along the east half, so that it starts and ends near the scan pins. The
chains hold 2,202 or 2,203 flops. SDFH has only an inverted output, so the
data inverts at every step of a chain.

Clock tree and routing
----------------------

The partition's tree is built after detailed placement from LVT buffers
(BUFx4, BUFx8 and BUFx12, with a BUFx12 at the root), so that the insertion
delay, and with it the share of the tree that the 5% derate acts on, stays
short. Its skew is bounded at 30 ps and the slew at the register pins at
60 ps (SS). The tree builder estimates clock wires on M5, where the router
puts most of them, rather than at the kit's default of about 51 ohm/um.

The two window memories are not left to the tree builder, which would give
them a macro tree of their own, clocked well ahead of the flops. Their clock
pins are taken off the clock before the tree is built. Each memory then gets
a BUFx8 of its own, 3 um west of its clock pins, driven from the same net as
the nearest leaf buffer of the register tree that no clock gate drives, so
that the memory is clocked at the depth of the flops. Hanging the pins on
that leaf directly was tried first, but their 50 fF slowed the leaf's edge to
98 ps at TT. The six clock gates get their own subtrees, balanced against
the rest.

=================================== ====================================
item (run 015)                      figure
=================================== ====================================
clock buffers                       228 and two for the memories
latency, SS, as the tree is built   224 to 240 ps (estimate)
mean latency, sign-off              212 ps SS, 155 ps TT, 123 ps FF
skew, sign-off                      18.8 ps
largest clock slew at TT, sign-off  40.9 ps
=================================== ====================================

After the tree the constraints are read again with the tree built, so the
port budgets count from the mean clock arrival. Setup is then repaired at
SS, and hold at SS and FF with 15 ps of margin, once on the placement and
once more on the global routes. Signals route on M2 to M6. Global routing
takes a quarter off every layer's capacity and uses about 36% of the tracks.
In run 015 one M2 edge ended one track over that reduced capacity, and the
detailed route closed without a marker. Every switching port has a buffer,
placed after global placement, so that the top sees one known cell behind
each pin.

Top floorplan
=============

The top's outline follows the partition row, and the floorplan step derives it
from the partition's abstract, so it moves with every new outline of the
partition. Four copies of the partition (113.130 x 169.830 um at
``DENSE_TAPS`` = 3) stand side by side along the south edge, all in R0. The
partition pitch is the partition width plus 11.7 um, rounded down to a
0.432 um grid, which gives 124.416 um. That grid is the smallest step that is
a whole number of placement sites (0.054 um) and of M5 tracks (0.048 um), so
every copy's pins land on the top's tracks. The height is half the width,
rounded down to a row, so the die is 509.706 x 254.610 um (2.0:1).

=================== ===================== =================
object              lower left (um)       size (um)
=================== ===================== =================
``u_group0``        11.664, 11.340        113.130 x 169.830
``u_group1``        136.080, 11.340       113.130 x 169.830
``u_group2``        260.496, 11.340       113.130 x 169.830
``u_group3``        384.912, 11.340       113.130 x 169.830
monitor keep-out    118.437, 181.170      24.000 x 24.000
capture memory 0    69.552, 211.680       16.720 x 42.000
capture memory 1    96.336, 211.680       16.720 x 42.000
=================== ===================== =================

The channels are 11.286 um between partitions, 11.664 um to the west and east
edges and 11.340 um to the south edge. Above the partition row, the north band
is 73.440 um tall. Rows in the vertical channels would be under 14 um wide and
get no tap, so they are cut away and those channels carry wires only. The
south channel keeps its rows, for the clock's root buffer and the AFE port
buffers.

Every switching port has a buffer, because sign-off reads each partition as a
block and does not count the partition's own input and output cells. A port
that meets only a partition pin would fail its port buffer check. Group g's
AFE ports lie on the south edge below the partition pins that they feed, on
the same layer (M5). The M5 supply straps of the top's grid run out to both
die edges, so the pins step is done after the power grid. A port whose
partition pin lies over a strap moves sideways by whole M5 tracks to the
nearest free place (52 of the 512 AFE ports), and its wire takes a short jog.
The north and west pins are kept off the straps in the same way.

The AFE port buffers take part of the 30 ps that the partition budget leaves
the top between the 330 ps outside and the 360 ps at the partition pin. On
the routed top at SS, a sample port reaches its partition pin 33.6 ps after
the port (1.9 ps of wire, 31.3 ps in a BUFx2 and 0.4 ps to the pin), which is
3.6 ps over that share. A symbol leaves its partition pin and reaches its
port through the port buffer and three hold buffers, 141.3 ps in all, which
the 221 ps left on the output side covers. Against the partition's routed
views, the worst sample path has 225.5 ps of slack and the worst symbol path
287.8 ps. The budget revision raised the partition's input budget to 370 ps.

=========================================== ====== ======================================= =====
ports                                       edge   place                                   layer
=========================================== ====== ======================================= =====
``afe_rx_sample``, ``afe_tx_symbol``        south  below the partition pin they connect     M5
                                                   to, or the nearest free track
``link_clk``, ``link_rst_n``                south  middle of the channel between           M5
                                                   ``u_group1`` and ``u_group2``
                                                   (x = 254.844 and 252.924 um)
``adapter_*``                               north  the middle half, x = 127.4 to 382.3 um  M5
``ahb_*``, ``fabric_clk``, ``fabric_rst_n``  west   north band, y = 205.7 to 252.6 um       M4
``scan_*``                                  west   north band, y = 183.2 to 205.7 um       M4
=========================================== ====== ======================================= =====

The speed-binning monitor's keep-out (20 x 20 um and a 2 um halo) is centred
on the channel between ``u_group0`` and ``u_group1`` (x = 130.437 um) and
stands on the partition row. It reaches 6.4 um over the north edge of each
of the two partitions, inside the 10 um at each end that holds no partition
pin. It has a placement blockage, routing obstructions on M1 to M7 and no
rows, so no tap lands in it either. Only the M8 and M9 straps cross it. The
capture and readback buses of ``u_group1`` to ``u_group3`` therefore pass
north of it, above y = 205.2 um, on their way to the north-west.

The two capture memories stand against the north edge in the north-west,
between the AHB pins and the keep-out. Their pins are on M4, so they stand on
a 2.16 um grid (whole rows and whole M4 tracks), 0.93 um below the edge. They
are unrotated, so their pins (west edge, M4) face the AHB logic. Each has a
10 um lane on its pin side for the address and data wires and their hold
buffers, and the east one stands 5.4 um clear of the keep-out.

The top's own logic is left to the placer, which follows the pins, the
memories and the partition pins. At the placement against the partition's
routed views, each unit's cells landed as below.

======================= ====== ================
unit                    cells  centre (um)
======================= ====== ================
``u_ahb_target``        271    98, 195
``u_capture_buffer``    345    177, 191
``u_config_crossing``   206    131, 190
``u_readback_crossing`` 128    103, 195
``u_codeword_encoder``  179    203, 194
``u_training_prbs``     502    160, 203
``u_group_deskew``      671    164, 212
======================= ====== ================

The fabric-side units and the capture buffer sit in the north-west as
planned. The encoder, the PRBS checkers and the deskew do not sit in the
north middle (x = 255 um) but west of it, between x = 160 and 203 um. They
are pulled there by the status and capture readback to the AHB target and by
the configuration copy, whose registers feed all four partitions and sit
next to the fabric logic. We tried holding the units in placement regions,
but the placer then packed them against the region edges and the
configuration copy missed its 941 ps bound by 513 ps, so the regions were
dropped. The grouping that the plan asked for is therefore reached only for
the fabric-side units. The placed top meets setup with 86.1 ps to spare at
SS, so the west shift of the link-side units costs no timing.

Top signals route on M2 to M7 and cross the partitions on M7 only, because the
partition's view obstructs M1 to M6. M1 is left to the cells' own pins. The
clock uses M4 to M7.

Scan
----

After the pins, every top flop except the synchronizer stages is swapped for
its scan twin. Both stages of every synchronizer stay off the chains, and so
do the reset synchronizers and the link-alive flop, which clear
asynchronously and have no scan twin. After a first global placement driven
by wire length, each clock domain is cut into two strips of equal flop
counts. The link domain holds chains 16 and 17 (1,005 flops each) and the
fabric domain chains 18 and 19 (139 and 140 flops). Ports 0 to 15 pass
straight to the partitions' own chains.

Clock tree plan
===============

``link_clk`` enters at the middle of the south edge and climbs the channel
between ``u_group1`` and ``u_group2``. It then feeds a two-level H-tree whose
four leaves are the partitions' clock pins, at the middle of each partition's
north edge. The west second-level node would fall at x = 130.4 um, inside the
keep-out, so the trunk and both second-level nodes stand north of the
keep-out at one height, 5.7 um above it.

The H-tree is built by script. Its buffers are placed at the nodes, the
partition pins and the top's sinks are moved onto their own nets, and the
H-tree cells and nets are then kept from every later repair. The tree builder
works only on the nets behind it: the top's link net, the nets behind the
top's clock gates and the fabric clock. The gated nets are built first, so
that the top's tree sees the delay behind each gate and balances its
registers to it. The positions below are those after legalization.

============================= ==================== =========================================
node                          position (um)        cell and wire to the next level (um)
============================= ==================== =========================================
root, ``link_clk`` pin        254.844, 0           BUFx16f at the pin, 209 up the channel
centre node                   254.826, 210.870     BUFx16f, 124.4 west and 124.4 east
west node                     130.410, 210.600     BUFx12f, 62.2 sideways to each leaf
east node                     379.242, 210.870     BUFx12f, 62.2 sideways to each leaf
leaf buffers                  x = 68.2, 192.8,     BUFx24 each, just above its pin
                              317.2, 441.9;
                              y = 183.330
partition clock pins          x = 68.220, 192.636, leaves of the H-tree
                              317.052, 441.468;
                              y = 181.170
top registers                 from the centre node BUFx12f, then the tree builder's tree
============================= ==================== =========================================

Each leaf drops from the bar to its buffer outside the keep-out's x range of
118.4 to 142.4 um. The middle channel has no rows, so the root buffer stands
in the south channel at the pin and the next one in the north band.

The partition's registers sit its insertion delay ``I`` behind its clock pin,
and its timing views count that delay into every arc. So that the registers
of both levels are clocked together, each partition pin is clocked earlier
than the top's registers by ``I``. ``I`` is the mean clock arrival at the
partition's registers at SS, which the views step measures on the final
database with the parasitics of the partition's sign-off run: 226.9 ps. The
flow's own extraction gave 143.9 ps for the same tree, 87 ps short of what
sign-off and flat timing see, so the views wait for the sign-off run. After the
tree is built, the script compares the lead of the partition pins with its
aim and puts a BUFx4 either ahead of the top's tree (lead too short) or ahead
of every leaf (lead too long), one at a time, until the lead is within 20 ps
of the aim or the miss changes sign.

After routing, a clock balance stage extracts the top, measures the lead at
SS and FF against the partition's insertion at each corner (227.5 and
135.8 ps in run 018's views), and swaps the threshold flavour of the delay
buffers and of ``clock_top`` to bring both corners in. A swap keeps the
footprint and the pins, so no wire moves. The top's own branch behind the
centre node is built of LVT buffers, as the partition's tree is, so that its
delay scales between corners as the insertion does. With RVT it did not, and
the top's registers, level with the partitions' at SS, ran 14 ps ahead at FF.
The measured correction of 20.1 ps that the top carried before is gone. In
run 117 the balance left the lead 3.8 ps long at SS and 2.9 ps short at FF.

The routes do not keep the H-tree symmetric. In run 118 the west pair of
partition pins came 9 ps after the east pair at SS, and flat hold at the AFE
samples of ``u_group0`` fell to +0.45 ps. The balance therefore also swaps
the flavour of the west, east and leaf buffers, and takes the combination
with the smallest lead error over the four copies at both corners. Run 118
ends within 4.9 ps at every copy (+2.5 to +4.3 ps at SS, -3.7 to -4.9 ps at
FF), and flat timing reports each copy's lead at both corners.

Against the partition's routed views, at SS with placement parasitics:

=============================================== ========== ==========
figure                                          run 113    run 115
=============================================== ========== ==========
latency at the four partition pins (ps)         282.6 to   282.6 to
                                                283.1      283.1
spread at the partition pins (ps)               0.5        0.5
mean latency at the top's link registers (ps)   500.3      532.1
aim of the lead (ps)                            226.9      247.0
lead of the partition pins (ps)                 217.6      249.3
delay buffers added by the balancing            2          3
=============================================== ========== ==========

The trunk and bars have no rule of double width and spacing yet. The fabric
clock has no partition sink and gets a plain tree in the north-west.

Power grid and bump map
=======================

The top's grid spans the whole die on M7 to M9 and the standard-cell areas on
M1 to M6. Over a partition only M7, M8 and M9 are drawn, and over the keep-out
only M8 and M9.

====== ========== =========== ========================= ======================
layer  direction  width (um)  pitch per rail (um)       where
====== ========== =========== ========================= ======================
M1, M2 rails      0.018       0.54                      rows
M5     vertical   0.12        5.4                       rows and memories
M6     horizontal 0.288       5.4                       rows
M7     vertical   0.544       10.368                    whole die
M8     horizontal 1.6         8.0                       whole die
M9     vertical   1.6         8.0                       whole die
====== ========== =========== ========================= ======================

The partitions' supply pins are their M6 straps (0.288 um every 5.4 um per
rail). Each top M7 strap that crosses one drops vias onto it, so a partition
has 11 M7 straps and 31 M6 straps per rail and 341 via arrays per rail. The
V6 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um, because the
default pitches break the cut spacing rules. The capture memories' M4 supply
bars join the M5 straps that cross them.

The bumps form one square lattice per rail at a pitch of 50 um, with the VSS
lattice centred on the die and the VDD lattice offset from it by 25 um on
both axes. So each rail's nearest bumps are 50 um apart and the nearest VDD
and VSS bumps 35.4 um apart. A bump's pad is 16 um square. Each bump feeds the
M9 straps of its rail that run under its pad, over the part of the pad that
lies on the die. With straps of one rail every 8 um, a pad covers two of them.
Along each strap a feed point stands every 1.6 um, one strap width, so a whole
pad gives 20 points. These pieces of strap are the top's supply pins too.

==== ===== ===========
rail bumps feed points
==== ===== ===========
VDD  60    880
VSS  55    1,100
==== ===== ===========

The power-grid step writes the points as ``power.sources`` in TOML to
``build/canceller/bumps.toml``, and ``signoff/canceller.bumps.toml`` is the
committed copy that the sign-off configuration includes. The two must be
equal, so the copy is renewed whenever the die changes.

The static drop limit is 3% of the supply per rail, and the drops of the two
levels add. It was first shared out as 2.0% at the top and 1.0% inside a
partition. Both signed-off layouts then measured their own part (0.74% in the
partition in run 017, 2.10% at ``u_group3``'s supply terminal in run 115), and
the split was revised once to 2.2% at the top (15.4 mV of 0.7 V) and 0.8%
inside a partition (5.6 mV). The sum stays 3%, and the summed-drop check
holds it at each copy and rail. At placement, the flow's
own analysis, fed at the bump pins, gave the figures below when it took
25 mW for each partition (its share of the first plan's 110 to 120 mW, with
its two 128x64 memories at 3 mW each), 2.5 mW for each capture memory and
the top's cells at an activity of 0.2, 109 mW in all. The partitions draw
52.6 mW each (run 018), and the flow now takes 52 mW for each. In run 118
it gives 6.89 mV (1.09% of 0.63 V) on VDD and 6.64 mV on VSS at placement. The kit gives M8 and M9 no
resistance, so they take M7's 0.01 kohm/um here. These are estimates until
sign-off measures the drop at the workload's power.

==== ================ ==========
rail worst drop (mV)  share (%)
==== ================ ==========
VDD  5.23             0.83
VSS  4.98             0.79
==== ================ ==========

Drop at a partition's supply terminal
-------------------------------------

The drop analysis joins a partition's 31 M6 supply straps per rail at one
terminal, which it ties to each strap at the partition's centre line. All of
a partition's 74.5 mA therefore runs along its straps from the nearest V6
arrays to that line, and this short stretch of 0.288 um M6 (1.32 ohm/um)
holds most of the top's drop. The table follows the current of ``u_group3``
from the bumps to its terminal, averaged over its straps and weighted by
their current. The bump feed points are ideal, so they add nothing. With M7
every 10.8 um from the die's west edge, the partition pitch of 124.416 um is
11.52 M7 pitches, so the copies alternate. In ``u_group0`` and ``u_group2`` a
VDD strap runs within 0.9 um of the centre line, and 11 VDD straps cross the
partition. In ``u_group1`` and ``u_group3`` the nearest VDD straps are 4.3 to
6.5 um away, and only 10 cross it. This is why ``u_group3``
measured 14.68 mV (2.10%) and ``u_group0`` 8.77 mV, although the bump map is
symmetric about the die's centre and the two end copies sit alike against it.

================== ============ ============ ============== ==============
``u_group3`` (mV)  VDD, 10.8 um VSS, 10.8 um VDD, 10.368 um VSS, 10.368 um
================== ============ ============ ============== ==============
bump feed point    0.00         0.00         0.00           0.00
M9 straps          0.59         0.26         0.65           0.76
V8 arrays          0.27         0.19         0.29           0.29
M8 straps          2.78         2.30         2.54           2.30
V7 arrays          0.16         0.17         0.21           0.20
M7 straps          0.89         0.63         0.78           0.82
V6 arrays          0.21         0.22         0.30           0.35
partition M6 strap 9.60         9.13         4.21           3.56
top cell rows      0.17         0.04         0.45           0.21
total              14.68        12.94        9.44           8.48
================== ============ ============ ============== ==============

We therefore set the M7 pitch to a whole fraction of the partition pitch
(124.416 / 12 = 10.368 um) and place one VDD and VSS pair astride each
partition's centre line. Each rail's strap then lies 0.512 um from that line,
and every copy gets 11 M7 straps and 341 V6 arrays per rail. On the signed-off
placement this grid gave a worst drop of 9.44 mV for VDD (``u_group3``) and
9.38 mV for VSS (``u_group2``) in a rerun of the same analysis, about 1.35% of
0.7 V. The results table in the README gives the figure of the top's
sign-off on the new grid. Most of the M6
share that remains comes from the way the analysis lumps a partition's
current. Spread evenly along a strap, the same current would drop about
0.4 mV midway between two V6 arrays. The partition's own analysis feeds its
M6 straps as ideal sources, so the strap is counted at the top only.

Release 1.1: the error-count ECO
================================

Release 1.1 adds the error counts (see "Error counts") to the signed-off top
as an ECO. The partitions do not change: the top places release 1.0's
``lane_group`` views and GDS as they are. The change lives in two patches
under ``eco/eco1``, one for the RTL and one for the bench, which make
applied to a copy of the sources. Both patches are now part of ``rtl/`` and
``tb/``, and the ECO's scripts stay in the tree outside the build; they run
at commit 716aafb, with release 1.0's RTL and scripts.

Logic patch
-----------

The patched RTL is synthesized with release 1.0's settings and views. No
tool computes a functional patch, so we compare the two synthesized netlists
endpoint by endpoint: every register input, memory and partition pin and
output port is a function of the register outputs, memory and partition
outputs and input ports that feed it, and registers keep their names. A
proof of each endpoint's function in both netlists (the script runs Yosys's
equivalence commands on the combinational logic, after a random simulation
that must agree with it) gives the endpoints that changed. The fan-in cones
of those endpoints and of the new registers are then copied from the new
netlist into the routed database, and the cells that no longer drive
anything are removed.

=========================================== =================================
endpoint                                    why it changed
=========================================== =================================
``u_readback_crossing.read_data[31:0]``,    the count pair is a new source of
``read_error``                              the result
``u_readback_crossing.request_kind[1:0]``   no reset, and the count kind
``u_ahb_target.state[2:0]``, ``ahb_hresp``, 0x020 and 0x024 are valid,
``hreadyout_q``                             link-backed addresses
``u_ahb_target.ahb_hrdata[0]``              the ID's minor revision
64 counts, ``request_pair``                 new registers
=========================================== =================================

Budget of the ECO
-----------------

The patch copies 925 cells of logic and 65 registers, and the top's repair
of the new logic adds a few buffers, so we allow 1,100 added cells. The old
cones that the new ones replace held 221 cells, for which we allow 250
removed. No start cell may move or change size. The router reroutes every
net on a new or removed pin and some of their neighbours, and we allow
2,500 rerouted nets. These figures are the goals of the ECO's sign-off
configuration, and the frozen check measures them.

Layout steps
------------

The ECO stage starts from the released top's routed and filled database
(``8_fill.odb``) and does the following, in one session of the router:

1. Fillers out, and global routing opened for incremental changes.
2. The patch: new cells and nets, the new registers as scan flops of the
   same size and flavour, and the changed register inputs rewired. Cells
   that then drive nothing are removed, back from the rewired pins.
3. Each new cell starts at the mean place of the existing cells on its nets,
   and the legalizer places the new cells with every start cell locked.
4. Each new register takes the clock leaf of the nearest register of its
   clock, at most four a leaf, with no clock gate, as the specification
   gates none. The 64 counts join chains 16 and 17 (32 each, so both hold
   1,037 flops) and ``request_pair`` joins chain 18 (140, as chain 19), each
   group as one run behind the chain flop nearest to it.
5. The new logic alone is repaired: every start cell and net is held, then
   design-rule, setup and hold repair run, and the legalizer places the
   buffers that they add.
6. The wires of every net on a new or rewired pin are removed, the global
   route is completed incrementally, and the detailed router routes them.
7. Fillers back, and the final DEF, netlist and GDS, as for release 1.0.

The partitions are untouched: the ECO'd top's GDS takes the same partition
GDS, and the hand-offs of both releases list the same checksums for every
partition file. Top cells are held by the frozen check of the ECO's
sign-off run, which compares the final layout with the released one: pins,
pin order, outline and the place of every start cell but the removed ones.

Release 1.2: the 4.5 GBd speed grade
====================================

Release 1.2 is release 1.1's function at a faster link clock: 4.5 GBd, so
``link_clk`` runs at 1.125 GHz (0.888 ns, rounded down from 0.8889 ns) and
each module carries 54 Gb/s each way. The fabric clock (1.25 ns) and scan
shift (10 ns) do not change, and neither does any cycle count at a port.
Both levels are rebuilt from their RTL, the top with the error-count patch,
so its ID is 0x4543_0101.

=========== =========== ================================ ==============================
level       module      sign-off configuration           database
=========== =========== ================================ ==============================
partition   lane_group  ``signoff/lane_group_4g5.toml``  ``build/lane_group_4g5``
top         canceller   ``signoff/canceller_4g5.toml``   ``build/canceller_4g5``
=========== =========== ================================ ==============================

``make GRADE=4g5 TARGET`` builds the grade's levels with the released
targets, and without ``GRADE`` make builds the 4.25 GBd levels.

One set of constraints, two grades
----------------------------------

The released constraint files serve both grades. Every figure that follows
the grade, the link period and the port budgets that scale with it, comes
from one table, ``constraints/budgets.tcl``, by level and grade. The grade is
named by ``SPEED_GRADE``, which make exports for ``GRADE=4g5`` and the
grade's sign-off configurations set in each mode; without it the table
gives the released grade, ``4g25``. Read command by command, the released
constraints give releases 1.0 and 1.1 the same commands as before the table
was introduced, and the rebuilt layouts of both releases have the same DEF
checksums as run 123.

The flow's settings of the grade stand in ``flow/lane_group/grade_4g5.tcl``
and ``flow/canceller/grade_4g5.tcl``, sourced only for that grade.

Fixed outlines
--------------

The released floorplans derive the partition's core from the synthesized
cell area at 52% utilization, and the top's partition pitch from the
partition's width. A grade netlist a few cells larger would grow the core by
a site column, the pitch by 0.432 um and the top past its die-area goal, and
move every top pin and bump (review G1). The grade therefore takes both as
inputs: the partition's core is 2,055 sites by 621 rows, and the top's pitch
is 124.416 um. The floorplan step reports the utilization at that core
instead of deriving the core, and the floorplan check holds the core to the
released size beside its utilization band of 52% +/- 3%. The top's floorplan
stops if the partition's outline is not 113.130 x 169.830 um, and the top's
own check holds the die, the partition places, pins, keep-out and layers as
for release 1.1. The top's sign-off holds its pins, pin order and outline to
release 1.1's routed top (``[frozen]``).

Budgets of the grade
--------------------

The first set of the grade comes from release 1.1's flat boundary table
(run 121's flat timing, ``runs/excerpts/flat_timing_121.txt``). A share
that lies inside the block scales with the part of the period that the
setup uncertainty leaves, 858 ps against 911 ps; a delay of an outside part
stays in picoseconds. The AFE's 330 ps and the adapter's 470 ps are the
outside parts' own, so the block's part of those paths falls by the whole
53 ps, from 581 to 528 ps (AFE) and from 441 to 388 ps (adapter), after the
30 ps uncertainty (review G3). The top's port buffers on the AFE nets are
single cells whose delay does not scale either, so the partition's AFE
budgets keep the top's 40 ps (in) and 30 ps (out).

====================== ======== ======== ============================================
partition pin budget   4g25     4g5      derivation
====================== ======== ======== ============================================
link period            941      888      the grade
``afe_rx_sample`` in   370      370      330 outside and 40 for the top's buffer
``afe_tx_symbol`` out  360      360      330 outside and 30 for the top's buffer
north inputs           565      532      the top's share, 565 x 858 / 911
north outputs          545      513      the top's share, 545 x 858 / 911
``link_rst_n`` in      350      330      the top's reset tree, 350 x 888 / 941
reset bound            941      888      one period
shift mode             same     same     the 10 ns shift period does not change
====================== ======== ======== ============================================

The partition's own shares then fall by 20 ps on north inputs (346 to 326
ps), by 21 ps on north outputs (366 to 345 ps), by 33 ps on the link reset
(591 to 558 ps) and by 53 ps on the AFE paths. Against release 1.1's flat
margins at SS, the set leaves each level this much, the worst copy of each
interface (ps):

=================== ==================== ==================== ===========
interface           driving level        receiving level      release 1.1
=================== ==================== ==================== ===========
AFE samples in      top 6                partition 264        6 / 317
AFE symbols out     partition 93         top 4                146 / 4
``tx_symbol`` in    top 100              partition 78         133 / 98
``cfg_*`` in        top 94               partition 20         127 / 40
``coef_index`` in   top 110              partition 70         143 / 90
``coef_value`` out  partition 84         top 144              105 / 176
``rx_data`` out     partition 119        top 208              140 / 240
``capture_data``    partition 50         top 143              71 / 175
``scan_in`` in      top 36               partition 101        69 / 121
``scan_out`` out    partition 133        top 29               154 / 61
``link_rst_n`` in   top 131              partition 398        151 / 431
=================== ==================== ==================== ===========

These are estimates from release 1.1's paths. Every share keeps at least
20 ps but the AFE's, whose 4 to 14 ps are the top's single port buffer
against a fixed 40 or 30 ps and do not change with the grade. The grade's
first assembly measures them, and the set is revised once from its flat
timing.

Revision from the first assembly
--------------------------------

The grade's first assembly (run 133) signed off the partition against the
first set and placed and routed the top against its views. Flat timing of
both levels, each copy with the partition's extracted parasitics, met with
no budget miss: setup +48.80 ps at SS and hold +9.32 ps at FF. The shares
came out as below (func mode at SS, the worst copy of each interface, in ps;
the flat report is ``runs/excerpts/flat_timing_4g5_first.txt``):

=================== ================ ================ =================
interface           driving level    receiving level  estimate (first
                                                      set, above)
=================== ================ ================ =================
AFE samples in      top 12           partition 276    6 / 264
AFE symbols out     partition 138    top 1            93 / 4
``tx_symbol`` in    top 100          partition 87     100 / 78
``cfg_*`` in        top 52           partition 48     94 / 20
``coef_index`` in   top 80           partition 125    110 / 70
``coef_value`` out  partition 70     top 162          84 / 144
``rx_data`` out     partition 77     top 195          119 / 208
``capture_data``    partition 62     top 153          50 / 143
``scan_in`` in      top 7            partition 107    36 / 101
``scan_out`` out    partition 95     top 39           133 / 29
``link_rst_n`` in   top 135          partition 358    131 / 398
=================== ================ ================ =================

The partition met its side everywhere with at least 48 ps. Two shares of
the top did not keep 20 ps: ``scan_in`` of ``u_group3`` (7 ps), whose
route from the west edge to the far copy takes most of the top's share, and
the AFE symbols (1 ps at ``u_group3``), where one port buffer and its wire
take 29 of the top's 30 ps. The revision moves time from the partition to
the top on both, and leaves the rest:

===================== ======== ======== ==========================================
partition pin budget  first    revised  reason
===================== ======== ======== ==========================================
north inputs          532      552      ``scan_in`` at the top 7 ps; the
                                        partition's worst north input (``cfg_*``)
                                        keeps 28 ps
``afe_rx_sample`` in  370      380      the top's buffer share 40 to 50 ps (12 ps
                                        left); the partition keeps 266 ps
``afe_tx_symbol`` out 360      380      the top's buffer share 30 to 50 ps (1 ps
                                        left); the partition keeps 118 ps
north outputs         513      513      both sides keep 39 ps or more
``link_rst_n`` in     330      330      both sides keep 135 ps or more
===================== ======== ======== ==========================================

Both levels are then rebuilt and closed against the revised set, which is
the one in ``constraints/budgets.tcl`` and ``signoff/lane_group_4g5.toml``;
the first set stands in the commits before the revision.

Timing closure of the grade
---------------------------

The plan's means, in order, were threshold flavour on data cells, sizing
and density at the adder trees and the slicer, and the top's count path
placed with its logic. The first assembly needed none beyond the first: at
0.888 ns the released flow's repair, which may swap any data cell to SLVT,
closed the partition with +45.3 ps and the top with +57.4 ps at sign-off.
Rebuilt against the revised set, the partition's flow left +18.6 ps on a tap
update whose last cells were RVT, so the grade's partition repairs setup to
a 25 ps margin after the tree and on the global routes. That raised SLVT from
9.3% to 14.9% of the partition's cells and the flow's setup to +57.2 ps. No
density or sizing setting and no RTL change was needed. The top, rebuilt
from its RTL, places the count path with the rest of its logic, and its
repair settings are the released ones.

Clock-tree cells keep their released flavours (review G2). The grade adds
no flavour setting to either tree: the tree builders of both levels take LVT
buffers, and the top's clock balance swaps only the H-tree chain to the
partition pins, as in release 1.0. ``make grade-clock-flavours`` traces each
clock's tree from its port and counts its cells by clock and role against
release 1.1's layouts. Release 1.1's trees are not LVT throughout: the
clock gates are RVT, the H-tree's root and centre RVT, and the tree behind
the capture buffer's clock gate at the top SLVT (23 buffers, 15 in the
grade). That tree is SLVT from the end of the top's tree stage on, in both
releases; the stage asks for LVT buffers, and we have not traced which of
its steps changes them. The check holds the grade to the flavours that
release 1.1 uses in each clock and role, and fails on a copy with one
buffer swapped.

Closure against the revised set
-------------------------------

Run 134 rebuilt both levels against the revised set at the thread counts
that ``make signoff`` uses and signed both off: the partition with +65.2 ps
setup at SS and +14.0 ps hold at FF, the top with +78.4 ps and +0.1 ps.
Flat timing of both levels met with no budget miss, at +64.18 ps and
+0.79 ps. Every share of the revised set keeps at least 20 ps at SS on both
sides but the AFE's, whose top share holds one port buffer: 19 ps or more
for the samples and 22 ps or more for the symbols.

Hold at FF on the AFE samples is the thin figure, +1 to +4 ps at the worst
input of each copy, as the review expected (G2). The top's clock balance
aims each copy's lead over the top's registers at the partition's insertion
at SS and at FF, and on the final top it left the FF lead 4.6 to 6.4 ps
short. An earlier top build against the same partition left +6 to +10 ps.
The layouts of both grades now put that delay on the sample path inside
the partition (see "Layouts of both grades").

Layouts of both grades
======================

Both speed grades are laid out from one RTL and one set of scripts, which
carry the error counts and the repairs of the replica's arithmetic, the
idle codeword, the deskew's trained flag, the AHB target after a fabric
reset and the window memories' hold derate. The 4.25 GBd levels are
``signoff/lane_group.toml`` and ``signoff/canceller.toml`` in
``build/lane_group`` and ``build/canceller``, and the 4.5 GBd levels those of
the previous section.

For chip integration both grades keep the released outlines, pins and
bumps. The partition's core is 2,055 sites by 621 rows at both grades, and
the utilization at that core is measured. The fraction bits of every coefficient
(three from release 1.3, five in the same 11 bits from release 1.5) raise it
to 58.7% at 4.25 GBd and 59.0% at 4.5 GBd at the floorplan (run 146), above
the floorplan check's band of 52% +/- 3%, which the core cannot follow without moving the top's
pins and passing the die-area goal. The top's pins come from
``flow/canceller/frozen_pins.txt``, the pins of release 1.1's routed top. The
pin stage places the south edge from the partition pins as before and must
come out as in the table. The north and west edges, which the pin placer
placed from the netlist, are read from it. The 4.5 GBd top's sign-off holds
its pins, pin order and outline to the 4.25 GBd top's routed layout.

Two hold measures serve both grades. The partition's repairs take the AFE
samples as arriving 15 ps before the constraints' bound, so that the delay
that the samples need at the top lies inside the partition. The top's
hold_repair stage takes the balanced top with its extracted routes and
buffers the paths that still miss by 5 ps, with every earlier cell locked,
then routes the nets that the buffers split.
