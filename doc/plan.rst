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
``lane_group`` (accepted 3 to 6). Its default is 3, the value whose first
full-size synthesis came nearest the estimate of 29,000 cells (see
"Floorplan"). At 3 the partition has 104 taps, 26 a wire.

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

After ``cfg_float_delay`` of a window changes, the samples of that cycle
and the next three are multiplied with rows read at both delays, and their
updates fall 6 to 9 cycles after the change. The window's taps are therefore
not updated for 10 cycles after the change. The dense taps keep learning, and
the reference model follows the row pipeline exactly.

Rows that have not been written since reset read as the symbol ``00``, like
the symbol history. The read path runs while a window is disabled, so its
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

Registering the 512 products would cost about 5,600 flops, so the products
are formed at the start of the first carry-save stage from registered
selects and the coefficient pair.

The sample-to-``rx_data`` latency is 6 cycles (the requirement is at most 9).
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
  is the first cycle out of reset. Every register holds its reset value then,
  and every reset value in the partition is zero. The symbol history therefore
  starts full of the symbol ``00`` (level +1), and the error sign register
  holds +1, so the first update adds 4 steps to every own-wire dense tap of a
  wire that is not frozen.
- The leak counter holds 0 in the first cycle out of reset and counts up by one
  a cycle, wrapping at 2^22. An update from cycle ``t`` to ``t + 1`` is a leak
  update when ``cfg_leak`` is not 0 and the low ``cfg_leak + 7`` bits of the
  counter are all zero in cycle ``t``.
- An accumulator's update from cycle ``t`` to ``t + 1`` happens when its wire
  is not frozen in cycle ``t`` (and, for a floating window, the window is
  enabled and not in its 8-cycle hold).
- A window's hold covers the updates from cycles ``t`` to ``t + 9`` when its
  delay differs between cycles ``t - 1`` and ``t``.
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

Timing budgets
==============

The partition is closed on its own against one set of port budgets, and the
top is closed against the same set from the other side. Every budget counts
from the mean clock arrival at the registers of its own level, so the
insertion delay of either clock tree drops out and only the time between the
two registers is shared. This is the first set, written at RTL freeze. It will
be revised once, from the flat timing of the first full assembly.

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

Floorplan
=========

Outline
-------

The partition's outline is sized from the first full-size synthesis, with
every flop counted as the scan flop that replaces it.

============================================= ==========
item                                          area (um2)
============================================= ==========
70,247 standard cells as synthesized          10,183
scan swap, 9,970 flops at 0.073 each          727
two ``fakeregfile_128x64``, 8.36 x 33.6 um    562
well taps, about 2,700                        79
total                                         11,551
core at 52% utilization                       22,213
============================================= ==========

At 1:1.5 this gives a core of 121.176 x 182.790 um (2,244 sites of 0.054 um
and 677 rows of 0.27 um, 22,150 um2). With 1.08 um on every side the die is
123.336 x 184.950 um, 1:1.500. At the floorplan, after the scan swap and the
removal of the buffers that synthesis placed before the cells had places, the
cells, taps and memories take 51.7% of the core.

This is larger than the first estimate of about 85 x 127 um. The synthesis
holds 9,972 flops, against about 6,000 in the first count. The taps alone take
5,632 of them (an 18-bit accumulator, an 8-bit coefficient and the 18-bit
pair of c and 3c for each of the 128 taps), and the carry-save stages about
2,000. Four partitions with channels of at most 12 um need a die width of
about 4 x 123.3 + 5 x 12 = 553 um.

Memories
--------

Both window memories stand flush with the east core edge. The first is flush
with the north core edge and the second lies 2.16 um below it. They are
unrotated (R0), so their pins on the west edge (M4) face the logic. Rows are
cut around them with a halo of 1.08 um.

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
over the memories and drop onto their M4 supply bars. Taps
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
chains hold 2,492 or 2,493 flops. SDFH has only an inverted output, so the
data inverts at every step of a chain.

Top floorplan
=============

The top is 551.016 x 275.400 um (2.0:1). Its width follows from the partition
row: four copies of the partition's outline (123.336 x 184.950 um) stand side
by side along the south edge, all in R0, with channels of at most 12 um. The
partition pitch is the partition width plus 11.7 um, rounded down to a
0.432 um grid, which gives 134.784 um. That grid is the smallest step that is
a whole number of placement sites (0.054 um) and of M5 tracks (0.048 um), so
every copy's pins land on the top's tracks. The height is half the width,
rounded down to a row.

=================== ===================== =================
object              lower left (um)       size (um)
=================== ===================== =================
``u_group0``        11.664, 11.340        123.336 x 184.950
``u_group1``        146.448, 11.340       123.336 x 184.950
``u_group2``        281.232, 11.340       123.336 x 184.950
``u_group3``        416.016, 11.340       123.336 x 184.950
monitor keep-out    128.724, 196.290      24.000 x 24.000
capture memory 0    79.920, 233.280       16.720 x 42.000
capture memory 1    106.704, 233.280      16.720 x 42.000
=================== ===================== =================

The channels are 11.448 um between partitions, 11.664 um to the west and east
edges and 11.340 um to the south edge. Above the partition row, the north band
is 79.110 um tall. Rows in the vertical channels would be under 14 um wide and
get no tap, so they are cut away and those channels carry wires only. The
south channel keeps its rows, for the clock's root buffer and any repair.

Group g's AFE ports lie on the south edge, each straight below the partition
pin that it feeds and on that pin's layer (M5), so each one is a single
11.34 um wire. They get no buffer at the top, because the partition budget
leaves the top 30 ps between the 330 ps outside and the 360 ps at the
partition pin. Every other switching port gets a BUFx4 next to its pin.

=========================================== ====== ======================================= =====
ports                                       edge   place                                   layer
=========================================== ====== ======================================= =====
``afe_rx_sample``, ``afe_tx_symbol``        south  below the partition pin they connect to M5
``link_clk``, ``link_rst_n``                south  middle of the channel between           M5
                                                   ``u_group1`` and ``u_group2``
                                                   (x = 275.484 and 273.564 um)
``adapter_*``                               north  the middle half, x = 137.8 to 413.3 um  M5
``ahb_*``, ``fabric_clk``, ``fabric_rst_n``  west   north band, y = 222.7 to 273.4 um       M4
``scan_*``                                  west   north band, y = 198.3 to 222.7 um       M4
=========================================== ====== ======================================= =====

The speed-binning monitor's keep-out (20 x 20 um and a 2 um halo) is centred
on the channel between ``u_group0`` and ``u_group1`` (x = 140.724 um) and
stands on the partition row. It reaches 6.3 um over the north edge of each
of the two partitions, inside the 10 um at each end that holds no partition
pin. It has a placement blockage, routing obstructions on M1 to M7 and no
rows, so no tap lands in it either. Only the M8 and M9 straps cross it. The
capture and readback buses of ``u_group1`` to ``u_group3`` therefore pass
north of it, above y = 220.3 um, on their way to the north-west.

The two capture memories stand flush with the north edge in the north-west,
between the AHB pins and the keep-out. They are unrotated, so their pins
(west edge, M4) face the AHB logic. Each has a 10 um lane on its pin side for
the address and data wires and their hold buffers, and the east one stands
5 um clear of the keep-out.

The top's own logic is left to the placer, which follows the pins and the
memories. At the first placement, against the partition's budget view, each
unit's cells landed as below (figures are estimates, see the note at the end
of this section).

======================= ====== ================
unit                    cells  centre (um)
======================= ====== ================
``u_ahb_target``        271    105, 212
``u_capture_buffer``    345    185, 206
``u_config_crossing``   206    143, 206
``u_readback_crossing`` 128    120, 208
``u_codeword_encoder``  179    287, 208
``u_training_prbs``     502    175, 224
``u_group_deskew``      671    162, 234
======================= ====== ================

The fabric-side units and the capture buffer sit in the north-west as
planned. The encoder sits in the middle, over the partitions that it feeds.
The PRBS checkers and the deskew sit west of the middle, between the
partitions' ``rx_data`` pins and the status readback. We tried holding the
units in placement regions, but the placer then packed them against the
region edges and the configuration copy missed its 941 ps bound by 513 ps, so
the regions were dropped.

Top signals route on M2 to M7 and cross the partitions on M7 only, because the
partition's view obstructs M1 to M6. The clock uses M4 to M7.

Until the partition flow writes its own abstract and timing views, the top is
placed against an abstract taken from the partition's placed database and a
slow-corner view whose arcs are the partition budget (346 ps behind each north
pin, 551 ps behind each south pin, clock-to-output divided by the top's 5%
derate). Timing figures of the top that rest on it are estimates.

Clock tree plan
===============

``link_clk`` enters at the middle of the south edge and climbs the channel
between ``u_group1`` and ``u_group2``. It then feeds a two-level H-tree whose
four leaves are the partitions' clock pins, at the middle of each partition's
north edge. The west second-level node would fall at x = 140.748 um, the
centre of the keep-out, so the trunk and both second-level nodes run north
of the keep-out at one height.

============================= ==================== ==============================
node                          position (um)        wire to the next level (um)
============================= ==================== ==============================
root, ``link_clk`` pin        275.484, 0           226 up the middle channel
centre node                   275.5, 226.0         134.8 west and 134.8 east
west node                     140.748, 226.0       67.4 sideways, 29.7 down
east node                     410.316, 226.0       67.4 sideways, 29.7 down
``u_group0/link_clk``         73.356, 196.290      leaf
``u_group1/link_clk``         208.140, 196.290     leaf
``u_group2/link_clk``         342.924, 196.290     leaf
``u_group3/link_clk``         477.708, 196.290     leaf
============================= ==================== ==============================

The H-bar runs at y = 226.0 um, 5.7 um above the keep-out, and each leaf drops
to its pin at x = 73.4, 208.1, 342.9 or 477.7 um, outside the keep-out's
x range of 128.7 to 152.7 um. Every path from the root to a partition pin is
the same 457.9 um long. The middle channel has no rows, so the trunk's first
buffer stands in the south channel at the pin and the next one in the north
band, 185 um up. A 185 um M7 wire at double width and spacing has about
1.2 kohm and 28 fF, or about 23 ps of Elmore delay behind a BUFx12, so the
kit's 60 ps clock slew limit is the figure to watch there.

The top's own registers hang from the centre node on a tree that the tree
builder makes. The partition's flops sit a partition insertion delay ``I``
behind its pin. So that top and partition registers are clocked together, the
top's tree reaches its registers a delay ``d`` later than the H-tree reaches
the partition pins, with ``d = I``. In other words each partition pin is
clocked earlier than the top's registers by that partition's own insertion
delay. We expect ``I`` near 300 ps and the H-tree near 150 ps, so the top's
registers get about 450 ps of latency. ``I`` is taken from each partition's
routed database once its tree exists.

The tree is built in the next pass. Its buffers are placed at the nodes by
script, the sinks are moved onto the leaf nets, and the tree builder then
works on the leaf nets only, so that the H-tree is not rebuffered. The trunk
and bars use a rule of double width and spacing on M6 and M7. The fabric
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
M7     vertical   0.544       10.8                      whole die
M8     horizontal 1.6         8.0                       whole die
M9     vertical   1.6         8.0                       whole die
====== ========== =========== ========================= ======================

The partitions' supply pins are their M6 straps (0.288 um every 5.4 um per
rail). Each top M7 strap that crosses one drops vias onto it, so a partition
has 11 M7 straps and 34 M6 straps per rail and 374 via arrays per rail. The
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
VDD  72    1,298
VSS  55    1,100
==== ===== ===========

The power-grid step writes the points as ``power.sources`` in TOML to
``build/canceller/bumps.toml``, and ``signoff/canceller.bumps.toml`` is the
committed copy that the sign-off configuration includes. The two must be
equal, so the copy is renewed whenever the die changes.

The static drop limit is 3% of the supply per rail, shared out as 2.0% at the
top (12.6 mV at 0.63 V) and 1.0% inside a partition. At placement, the flow's
own analysis, fed at the bump pins, gives the figures below. It takes 25 mW
for each partition (its share of the planned 110 to 120 mW, with its two
128x64 memories at 3 mW each), 2.5 mW for each capture memory and the top's
cells at an activity of 0.2, 109 mW in all. The kit gives M8 and M9 no
resistance, so they take M7's 0.01 kohm/um here. These are estimates until
sign-off measures the drop at the workload's power.

==== ================ ==========
rail worst drop (mV)  share (%)
==== ================ ==========
VDD  5.38             0.85
VSS  5.55             0.88
==== ================ ==========
