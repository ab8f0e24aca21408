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
``lane_group`` (default 4, accepted 3 to 6). At 4 the partition has 128 taps,
32 a wire.

The residual is ``r_w[N] = sat8(sample_w[N] - R_w[N])``, saturated to the
signed range -128 to 127. Samples are 6-bit two's complement.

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

After ``cfg_float_delay`` of a window changes, the window's three-row
register still holds rows read at the old delay for up to three cycles. The
window's taps are therefore not updated for 8 cycles after the change. The
replica may use symbols from either delay in those cycles.

Pipeline
--------

The partition pipeline, counted from the sample port register (cycle ``t``):

======= ===================================================================
cycle   stage
======= ===================================================================
t       sample port register; product register loads at the end of t
t+1     partial products (c or 3c, sign applied)
t+2     first carry-save stage register
t+3     second carry-save stage register
t+4     residual register (final add, subtraction, saturation)
t+5     subchannel sum register
t+6     decision register (``rx_data``) and error sign register
t+7     tap accumulators updated with the errors of cycle t
t+8     coefficient register (``c`` and ``3c``) updated
======= ===================================================================

The sample-to-``rx_data`` latency is 6 cycles (the requirement is at most 9).
The error-sign-to-coefficient latency is 2 cycles, from the error sign
register to the coefficient register (at most 6). The products for the
samples of cycle ``t`` use the coefficient register as it is in cycle
``t``, so the errors of samples in cycle ``t`` first affect the products of
the samples in cycle ``t + 8``. The reference model follows this pipeline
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
- The leak counter holds 0 in the first cycle out of reset and counts up by one
  a cycle, wrapping at 2^22. An update from cycle ``t`` to ``t + 1`` is a leak
  update when ``cfg_leak`` is not 0 and the low ``cfg_leak + 7`` bits of the
  counter are all zero in cycle ``t``.
- An accumulator's update from cycle ``t`` to ``t + 1`` happens when its wire
  is not frozen in cycle ``t`` (and, for a floating window, the window is
  enabled and not in its 8-cycle hold).
- A window's hold covers the updates from cycles ``t`` to ``t + 7`` when its
  delay differs between cycles ``t - 1`` and ``t``.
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
LSB). ``e`` is +1 when ``r - L * ref`` is zero or positive. The error sign bit
in the capture bus is 1 for ``e = -1``.

Sign-sign LMS
-------------

Each tap has an 18-bit two's complement accumulator ``acc``. Its coefficient
is ``acc[17:10]``, a signed 8-bit value in sample LSB. In every cycle in which
the tap is updated,

.. code-block:: text

   S   = sum over u = 0..3 of e[u] * sgn(x[u])          (-4 .. +4)
   S'  = S - sgn(acc)   in a leak cycle, else S         (-5 .. +5)
   acc = sat18(acc + S' * 2^step)

where ``x[u]`` is the symbol that multiplied the tap in UI ``u``,
``sgn(acc)`` is 0 for a zero accumulator, ``step`` is ``cfg_step`` (4 bits, 0
to 15) and ``sat18`` saturates to -131072 to 131071. The update only changes
bits ``step`` and above, so it is built as a 5-bit signed increment from the
step bit upward.

A leak cycle comes once every ``2^(cfg_leak + 7)`` cycles, counted by a
free-running counter that link reset clears; ``cfg_leak = 0`` turns the leak
off. The leak exists because the four levels of an ENRZ codeword sum to zero:
a value added to a victim's four own-wire taps at one delay leaves the
replica unchanged, so the error cannot correct it, and the symbol signs keep
moving that common value as a random walk. Without leak or saturation such a
tap wraps after about 6.7e7 cycles at a step of 4. The reference model shows
the leak holding a common offset of 2^16 on four taps down to the noise
floor (``tests/cases/``).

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
four UIs. Every partition receives its own four wires and the adjacent wire
of each neighbour. The top ties the west input of ``u_group0`` and the east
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
the oldest. The LFSRs start from all ones at the rising edge of ``train_en``.

Each group's checker tests the expected polynomial's recurrence on its
received 12-bit words (for PRBS23, ``b[n] = b[n-23] xor b[n-18]``). It locks
after 64 consecutive cycles without an error and unlocks after 4 cycles in
any window of 64 with errors. A die whose far end is silent, or which
receives only its own echo, never locks, because its own pattern does not
satisfy the other recurrence.

Group deskew
------------

Once all four checkers are locked, the deskew compares each group's words
with a history of group 0's words and finds its lag relative to group 0 (-3
to +3 cycles, after the intended ``8g``). It then sets each group's delay
(0 to 3 cycles) so that all four groups leave aligned. The delays stay fixed
while training is off. The far end's skew between groups must lie within 3
cycles.

Trained flag and ``adapter_rx_valid``
-------------------------------------

A link-domain ``trained`` flag is cleared by link reset and set when
``train_en`` falls while all four checkers are locked. ``adapter_rx_valid``
is high while ``trained`` is set and training is off. After a link reset
alone the flag stays clear whatever the copied registers hold, so the block
never marks words valid with cleared taps: firmware must train again.

Capture buffer
--------------

Two ``fakeram_256x64`` behind ``sram_256x64`` hold 512 entries of the
selected group's ``capture_data`` (bits ``[59:0]`` of an entry, upper bits
zero). An arming edge (``capture_arm`` rising in the link copy) starts
writing at entry 0. In count mode the buffer stops after 512 entries. In
trigger mode it writes round the 512 entries until ``capture_trigger`` rises,
then writes ``capture_post`` more entries and stops. The link domain reports
``capture_done``, ``capture_running`` and the next write entry.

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
                                         cleared, ``trained`` cleared,
                                         link-ready falls
fabric     16 fabric_clk and 8 link_clk  register file to reset values, any
                                         AHB access ends, the whole file is
                                         copied to the link after release
========== ============================ ======================================

Both clocks run during a reset of the minimum length. The link minimum covers
the synchronizer, the 8-cycle partition pipeline and the fabric-side
synchronizer of link-ready. A longer link reset with ``link_clk`` stopped is
allowed: link-ready falls at once, and the fabric side answers link-backed
accesses with ERROR.

Link-ready
----------

The link domain raises ``link_alive`` 4 cycles after its reset is released.
It crosses into the fabric domain through a synchronizer whose two stages
are cleared asynchronously by ``link_rst_n``, followed by two fabric_clk
registers without that clear. Only the last register, ``link_ready``, feeds
the AHB logic, so every fabric register sees one fall, at a fabric_clk edge,
two cycles after the clear.

While ``link_ready`` is low, a link-backed access ends with an ERROR response
and raises no request, a pending request ends with ERROR, and writes to
copied registers update the register file only. When ``link_ready`` rises,
and when the fabric domain leaves reset, the whole copied set is sent to the
link before any link-backed access is started.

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

Coefficient, capture and link status reads are link-backed. The fabric side
holds an index and a request, the link side performs the read, holds the
result and raises the acknowledge, and the AHB target inserts wait states
until the result has crossed.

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
