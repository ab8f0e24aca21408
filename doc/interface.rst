=======================
Interface specification
=======================

This document gives every port and register of both levels, and what happens
when two requests meet on one register or resource. Function and timing are
in the plan.

Top ``canceller`` ports
=======================

All ports but the clocks and resets are timed to the clock in the table.

====================== ===== ====== ========== ==========================================
port                   dir   width  clock      description
====================== ===== ====== ========== ==========================================
link_clk               in    1      -          link clock, south edge middle
link_rst_n             in    1      -          link reset, active low, asynchronous
fabric_clk             in    1      -          fabric clock, west edge
fabric_rst_n           in    1      -          fabric reset (AHB HRESETn), active low
afe_rx_sample          in    384    link_clk   group g in [96g+95:96g]
afe_tx_symbol          out   128    link_clk   group g in [32g+31:32g]
adapter_tx_data        in    48     link_clk   transmit word, group g in [12g+11:12g]
adapter_tx_ready       out   1      link_clk   word taken at this edge
adapter_rx_data        out   48     link_clk   decoded, deskewed word
adapter_rx_valid       out   1      link_clk   adapter_rx_data is valid
ahb_hsel               in    1      fabric_clk AHB-Lite select
ahb_haddr              in    12     fabric_clk byte address
ahb_htrans             in    2      fabric_clk transfer type
ahb_hwrite             in    1      fabric_clk write
ahb_hsize              in    3      fabric_clk size, only 3'b010 is accepted
ahb_hwdata             in    32     fabric_clk write data
ahb_hready             in    1      fabric_clk bus ready
ahb_hrdata             out   32     fabric_clk read data
ahb_hreadyout          out   1      fabric_clk target ready
ahb_hresp              out   1      fabric_clk 1 for ERROR
scan_en                in    1      -          scan shift enable
scan_in                in    20     -          chain inputs
scan_out               out   20     -          chain outputs
====================== ===== ====== ========== ==========================================

Scan chains ``[4g+3:4g]`` are those of partition ``g``, ``[17:16]`` the top's
link-domain chains and ``[19:18]`` its fabric-domain chains.

Every UI of every group on ``afe_tx_symbol`` carries an ENRZ codeword in
every link cycle, in link reset too, because the LMS relies on the four
levels of a codeword summing to zero. A group sends the adapter word while
training is off and the training PRBS while it is on. In a cycle with
neither, and from the first ``link_clk`` edge in link reset, it sends the
codeword of data 000. Its symbols are ``01`` on wire 0 and ``10`` on wires 1
to 3 (levels +3, -1, -1, -1), which gives 0xA9 in each UI and 0xA9A9_A9A9 for
a group. Such cycles are the first one after training and those between a
link reset and the first adapter word. Each partition's own
``afe_tx_symbol`` does the same. The neighbour inputs that the top ties at
the end groups (the west input of ``u_group0`` and the east input of
``u_group3``) carry the symbol ``00``.

Field layouts
-------------

========================= =====================================================
bus                       layout
========================= =====================================================
afe_rx_sample (group)     UI u, wire w in ``[(4u+w)*6+5 : (4u+w)*6]``, signed
afe_tx_symbol (group)     UI u, wire w in ``[8u+2w+1 : 8u+2w]``, ``{sign, mag}``
adapter words (group)     UI u in ``[3u+2:3u]`` as ``d[2:0]``
tx_symbol (partition)     UI u, aggressor a in ``[12u+2a+1 : 12u+2a]``
capture_data              UI u in ``[15u+14:15u]`` as ``{error, residual[7:0], sample[5:0]}``
========================= =====================================================

Partition ``lane_group`` ports
==============================

================== ===== ====== ==========================================================
port               dir   width  description
================== ===== ====== ==========================================================
link_clk           in    1      link clock (north edge, middle)
link_rst_n         in    1      link reset, active low, asynchronous
afe_rx_sample      in    96     samples (south)
afe_tx_symbol      out   32     own symbols to the AFE (south)
tx_symbol          in    48     six aggressor wires' symbols from the encoder
rx_data            out   12     decoded group word
capture_data       out   60     capture bus of the selected wire
cfg_step           in    4      LMS step, 0 to 15
cfg_freeze         in    4      freeze the taps of wire w
cfg_echo_delay     in    6      echo bulk delay D in UI, 8 to 63
cfg_float_delay0   in    9      window 0 delay in UI, 20 to 511
cfg_float_delay1   in    9      window 1 delay in UI, 20 to 511
cfg_float_en       in    2      window enables
cfg_ref_level      in    5      unit level in sample LSB
cfg_nbr_en         in    2      bit 0 west, bit 1 east aggressor enable
cfg_capture_wire   in    2      wire on the capture bus
cfg_leak           in    4      leak interval 2^(n+3) cycles, 0 off
coef_index         in    8      readback index (wire, tap)
coef_value         out   18     readback value
scan_en            in    1      scan shift enable
scan_in            in    4      chain inputs
scan_out           out   4      chain outputs, tied low until stitching
================== ===== ====== ==========================================================

Every input and output except the clock, reset and scan ports is registered
inside the partition. The ``cfg_`` inputs are static copies from the top and
change only in the link cycle in which the top loads a configuration copy.

AHB-Lite target
===============

The target is a 32-bit AHB-Lite slave with a 4 KiB space. Only word accesses
(``ahb_hsize = 3'b010``) to the addresses below are accepted. Any other size,
and any address not in the table, gets a two-cycle ERROR response and changes
nothing. Out of fabric reset, IDLE and BUSY transfers get a zero-wait OKAY.

Fabric reset
------------

While ``fabric_rst_n`` is low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and
no transfer may be started, as AHB-Lite managers drive HTRANS IDLE in reset.
The fabric reset synchronizer still holds the target at the first two
``fabric_clk`` edges after ``fabric_rst_n`` rises, and ``ahb_hreadyout`` is 0
from the release until the second of them. A transfer can be taken at either of these edges on a bus
with more than one target, where ``ahb_hready`` comes from the default target
while no data phase of this target is open. Such a transfer is kept and
decoded in the first cycle out of reset, after the register file has left
reset, so it gets its usual wait cycle and ends at the fourth edge after the
release at the earliest. An ID read then returns 0x4543_0101, and a write is
performed and kept. A link-backed read taken there ends with ERROR, because
link-ready is low after a fabric reset. Where ``ahb_hready`` is this target's
own ``ahb_hreadyout``, the first transfer after a fabric reset is taken at the
third edge at the earliest.

Training
--------

Firmware trains the link in three steps. It sets CONTROL.train_en, polls
LINK_STATUS until ``aligned`` reads 1, and then clears ``train_en``.
``aligned`` is set once the deskew has found every group's lag and set this
training's delays. A lag is found after it has matched for 15 cycles in a
row, so ``aligned`` rises 17 link cycles after all four groups are locked at
the earliest. It is cleared by link reset, in the first cycle of each
training and by the first configuration copy that lands after a fabric
reset begins. Once set,
it stays set until one of these, even if groups unlock, because the far end
can end its own training and stop its PRBS before this die's firmware has
read the flag or cleared ``train_en``. Once training is off, ``locked``
reads 0.

When the link copy of ``train_en`` falls, ``trained`` takes the value of
``aligned``. ``adapter_rx_valid`` is high while ``trained`` is set and
training is off, from the link cycle after ``trained`` has taken its new
value, so no word is marked valid on the flag of an earlier training.

================ ========= =====================================================
``train_en``     trained   adapter_rx_valid
falls with
================ ========= =====================================================
``aligned`` set  1         high until the next training, a link reset or the
                           first configuration copy that lands after a
                           fabric reset begins
``aligned``      0         low
clear
================ ========= =====================================================

Firmware that clears ``train_en`` as soon as ``locked`` reads 0xF may do so
before the deskew has set this training's delays. ``trained`` is then 0 and
``adapter_rx_valid`` stays low, and firmware must train again.

Each die's firmware follows these steps on its own, and the order in which
the two dies clear ``train_en`` does not matter. A die can only reach
``aligned`` while the far end still sends its PRBS, so a die that has not
reached ``aligned`` when the far end ends its training polls without end.
Firmware bounds its poll, and both dies then train again.

Step size
---------

The step resets to 3 and the leak to 2. A step of ``s`` moves a tap by up to
``4 * 2^s`` accumulator units a cycle (``5 * 2^s`` in a leak cycle), and an
accumulator unit is 1/4096 of a sample LSB. A residual exactly on its target
gives a zero error and moves no tap. On a clean channel with random words
about nine residuals in ten give a zero error once the taps have settled.

The error of a sample first reaches the replica 8 link cycles later. While
the adapter repeats one word, every tap of a wire sees the same symbol sign
in all four UIs, so all of them move together whenever the error is not
zero. A large step then lets the replica overshoot and swing across the
slicer thresholds, and valid words go wrong on a clean channel. The swing is
largest when a group repeats one codeword and both of its neighbour wires
sit at level 3, as adapter word 0x0000_0000_06DB does for group 1. A repeated
word also hides combinations of taps that cancel in its own replica. Noise
moves them while the word lasts, and they reach the replica when the words
change. The leak, every 32 cycles at its reset setting of 2, holds them near
zero however long the word lasts.

The table gives the step that firmware may use while the adapter can repeat
words, with ``cfg_leak`` at 2. It comes from the reference model on a clean
channel, with ``ref_level`` equal to the far end's unit level and 0.3 LSB of
noise. A study (``python3 -m model.repeated_words --study``) found, at each
entry, the largest step from 6 down at which six kinds of repeated word gave
no wrong decision with a zero error counted as +1, which moves the taps more
than the release does. The six were word 0, one codeword in every UI, a
random constant word, two words in turn, three words at random, and one
codeword on the group with level 3 on both neighbour wires. Each ran with
three seeds and with both floating windows off and on (at delays 40 and
200), in 30,000-cycle runs of repeated words lasting 40 to 400 cycles. Fewer
taps and a higher reference level only shrink the swing, so each entry is
the smallest step that the study found at its own setting and at every
setting with no more taps and no lower level. Every entry was then run again
on the release's arithmetic (``--verify``) with four other seeds, word
0x0000_0000_06DB among the patterns, and six runs of one word of 1,000 to
4,000 cycles with the windows off and on at delays drawn from 20 to 511.
Half of those runs take blind words, which leave a wire whose taps an error
can move with no change in its replica. No entry gave a wrong decision in
161 million codewords. The study itself has not been run again with the long
runs. The reset step of 3 lies within the table at ``ref_level`` 8 for every
``DENSE_TAPS`` from 3 to 6, and the released partition has ``DENSE_TAPS`` =
3.

========= ============ ============ ============ ============
ref_level DENSE_TAPS 3 DENSE_TAPS 4 DENSE_TAPS 5 DENSE_TAPS 6
========= ============ ============ ============ ============
2         0            0            0            0
3         1            1            1            1
4         1            1            1            1
5         1            1            1            1
6         4            3            3            3
7         4            4            3            3
8         4            4            3            3
9         4            4            4            3
10        4            4            4            4
========= ============ ============ ============ ============

``ref_level`` is set from 2 to 10. At 1 the whole-LSB residuals give wrong
decisions even at step 0 and with random words, and a unit level above 10
puts the far end's level 3 outside the 6-bit sample range.

Firmware that lowers ``ref_level`` or raises the step, for faster
convergence in training for example, keeps to the table whenever the
adapter can send repeated words, and training itself sends them: group g
sends one word for its first 8g cycles.

Registers
---------

====== ================ ====== ========= ======================================================
addr   name             access kind      fields (reset)
====== ================ ====== ========= ======================================================
0x000  ID               RO     fabric    0x4543_0101: [31:16] 0x4543, [15:8] major 1,
                                         [7:0] minor 1 (release 1.0 read 0x4543_0100)
0x004  CONTROL          RW     copied    [0] train_en (0), [1] die_role (0), [4] capture_arm (0),
                                         [5] capture_mode (0 count, 1 trigger), [6] capture_trigger
                                         (0), [9:8] capture_group (0), [11:10] capture_wire (0),
                                         [24:16] capture_post (0)
0x008  STATUS           RO     fabric    [0] link_ready, [1] copy_pending
0x00C  LINK_STATUS      RO     link      [0] trained, [1] capture_done, [2] capture_running,
                                         [3] aligned, [7:4] locked, [16:8] capture next entry
                                         (modulo 512),
                                         [31:24] deskew delay of group g in [25+2g:24+2g]
0x010  COEF_INDEX       RW     fabric    [7:0] coef_index (0), [9:8] group (0)
0x014  COEF_VALUE       RO     link      coefficient accumulator, sign-extended from 18 bits
0x018  CAPTURE_ADDR     RW     fabric    [9:0] word address (0); entry = addr[9:1], addr[0]
                                         selects the upper half
0x01C  CAPTURE_DATA     RO     link      one 32-bit half of a capture entry
0x020  ERROR_COUNT01    RO     link      [15:0] group 0 error count, [31:16] group 1;
                                         cleared by the read (0)
0x024  ERROR_COUNT23    RO     link      [15:0] group 2 error count, [31:16] group 3;
                                         cleared by the read (0)
0x040  GROUP0_CFG0      RW     copied    [3:0] step (3), [7:4] freeze (0), [13:8] echo_delay (16),
                                         [17:16] nbr_en (see below), [19:18] float_en (0),
                                         [28:24] ref_level (8)
0x044  GROUP0_CFG1      RW     copied    [8:0] float_delay0 (20), [24:16] float_delay1 (20)
0x048  GROUP0_CFG2      RW     copied    [3:0] leak (2)
0x050+ GROUP1 to 3      RW     copied    as group 0, at 0x040 + 0x10g
====== ================ ====== ========= ======================================================

``nbr_en`` resets to 2'b10 in group 0, 2'b01 in group 3 and 2'b11 in groups 1
and 2. Bits not listed read as zero and ignore writes. The capture wire
select of every partition is ``capture_wire``, and the top stores the
``capture_data`` of ``capture_group``.

A read of a copied register returns the register file, not the link copy.
COEF_VALUE counts 4096 to a sample LSB, so its bits [17:7] are the
coefficient that the replica takes, in 32nds of an LSB.

Link-backed reads
-----------------

A read of LINK_STATUS, COEF_VALUE, CAPTURE_DATA, ERROR_COUNT01 or
ERROR_COUNT23 is performed in the link domain. The target holds
``ahb_hreadyout`` low until the result has crossed back, then returns it with
OKAY. A successful CAPTURE_DATA read increments CAPTURE_ADDR (modulo 1024).

The error counts (release 1.1) count the link cycles in which a group's
training checker flags an error while ``train_en`` is set, from the third
cycle of training, and saturate at 0xFFFF. The plan gives their relation to
bit errors. A read returns both counts of its pair as they were in the link
cycle in which the link side sampled them, and clears them in that cycle. An
error flagged in that cycle makes the count 1. A write to either register
is ignored with OKAY, as for the other read-only registers.

Copied registers
----------------

A write to CONTROL or a GROUPn_CFG register updates the register file and
starts a copy of the whole copied set into the link domain. STATUS.copy_pending
is 1 from that write until the link's acknowledge has returned.
``STATUS.copy_pending`` also shows the copy that the block makes after a fabric
reset and when ``link_ready`` rises: it is 1 from the first cycle out of a
fabric reset, or from the fabric cycle after ``link_ready`` rises, until that
copy's acknowledge has returned. So a STATUS read in the cycle in which
``link_ready`` rises after a link reset can show ``link_ready`` 1 with
``copy_pending`` 0.

Concurrent requests
===================

=========================================== ===============================================
case                                        outcome
=========================================== ===============================================
write to a copied register, copy pending    waits with ``ahb_hreadyout`` low until the copy
                                            ends, then is written and starts a new copy
back-to-back writes to one copied field     each write is copied in order; the link copy
                                            only holds whole written values and ends at the
                                            last
link-backed read while link_ready is 0      ERROR, no request is raised
link reset during a pending link read       ERROR within 4 fabric_clk cycles of link_ready
                                            falling
write to a copied register, link_ready 0    OKAY, register file only; copied when
                                            link_ready rises
CAPTURE_DATA read while capture_running     ERROR, CAPTURE_ADDR unchanged
COEF_VALUE read while the LMS updates       the value of the accumulator in one link cycle
                                            between the request and the acknowledge
configuration copy while the link runs      every field of all partitions changes in the
                                            same link cycle; see the plan for the floating
                                            windows' settling
capture_arm rising while capturing          the capture restarts at entry 0
capture_group and capture_wire in one copy  a copy that changes both while capturing
                                            stores up to 9 entries of the new group's
                                            previous wire, because the wire select travels
                                            with the samples and the group select does not
adapter word while training or in reset     not taken (``adapter_tx_ready`` low)
fabric reset while a copy is pending        the link copy may be torn; the whole set is
                                            copied again after the fabric reset ends
error count read while link_ready is 0      ERROR, no request is raised, counts unchanged
link reset during a pending count read      counts cleared by the reset; ERROR, or OKAY
                                            with the sampled counts if they crossed back
                                            before link_ready fell
fabric reset during a pending count read    if ``fabric_rst_n`` falls after the edge that
                                            raises the request, the selected pair is
                                            sampled and cleared in the link domain and its
                                            counts are lost, the other pair is untouched;
                                            if before, nothing is lost
fabric reset, no count read pending         counts held; training stops at the copy after
                                            the reset, because the reset file's
                                            ``train_en`` is clear, and ``trained`` and
                                            ``aligned`` clear at the first copy that
                                            lands after the reset begins
error count read, error in its sample cycle that count restarts at 1
=========================================== ===============================================

Port behaviour in reset
=======================

=================== ================================= ================================
port                link reset                        fabric reset
=================== ================================= ================================
adapter_tx_ready    0                                 unchanged
adapter_rx_valid    0                                 unchanged until the first copy
                                                      that lands after the reset
                                                      begins (a copy in flight then
                                                      can land inside the reset),
                                                      then 0 until a training
                                                      completes
adapter_rx_data     0                                 unchanged
afe_tx_symbol       codeword of data 000, 0xA9 in     unchanged
                    every UI of every group
ahb_hreadyout       link-backed reads end with ERROR  1 while fabric_rst_n is low,
                                                      then 0 until the second
                                                      fabric_clk edge after it rises;
                                                      a transfer taken at those two
                                                      edges is performed after them
ahb_hresp           as above                          0
=================== ================================= ================================

In link reset the link copy takes the register file's reset values, so the
partitions run on them until the copy that follows ``link_ready`` rising.

A fabric reset alone returns the register file to its reset values, and the
copy after its release carries them to the link. The taps were trained on
the configuration before, so the first copy that lands after the reset
begins clears ``trained`` and ``aligned``, and ``adapter_rx_valid`` falls in
the next link cycle. That copy is the one after the release, or a copy that
was in flight when ``fabric_rst_n`` fell and lands inside the reset. The
words marked valid until then were decided on the trained configuration. Firmware
programs the register file again and trains, and the far end must train with
it.
