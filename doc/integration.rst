=================
Integration notes
=================

Gladstone-EC is delivered as one hard block, ``canceller``, for the receive
side of one simultaneous-bidirectional link module. It takes the AFE's 6-bit
samples of 16 wires at its south edge, drives the AFE's transmit symbols from
the same edge, exchanges 48-bit words with the link adapter at its north edge
and is programmed over AHB-Lite from its west edge. Inside it, four copies of
the hardened partition ``lane_group`` (``u_group0`` to ``u_group3``, west to
east) stand along the south edge, one over each group's AFE slice, and the
top's own logic and two capture memories fill the band above them. The kit
is ASAP7.

Function, registers and port behaviour are in the interface specification,
and the derivations behind the floorplan, the clocking and the budgets are in
the plan. Every figure here names the run that made it, as kept in the run
table. The current release is 1.6, at two speed grades; the sections after
its own give what releases 1.0 to 1.5 changed, and the figures of later
sections are release 1.0's unless a line names another release.

Release 1.6
===========

Release 1.6 changes how the partition's taps adapt, so that repeated adapter
words give no wrong decision however long the adapter repeats one, with the
floating windows off or on. Both levels are laid out anew at both speed
grades. For the chip this means:

- **Zero error.** A residual exactly on its target gives a zero error and
  moves no tap. On a clean channel the taps then stand still in most cycles.
  The capture bus's error bit is still 1 for a negative error only, so it
  reads 0 for a zero error as for a positive one.
- **Coefficient.** The replica takes each accumulator's bits [17:7] rounded
  by bit 6, not cut. COEF_VALUE still reads the whole accumulator.
- **Leak.** The leak interval is ``2^(leak + 3)`` cycles (release 1.5:
  ``2^(leak + 7)``), and every GROUPn_CFG2 resets with leak 2, a leak cycle
  every 32 cycles. Firmware keeps the leak at 2 wherever the adapter can
  repeat a word. The step table in the interface specification (Step size)
  holds there, as does the reset step of 3.
- **Ports, outline, pins, bump map, registers.** Unchanged but for the
  reset value and the meaning of the leak field. ID still reads
  0x4543_0101.

Release 1.5
===========

Release 1.5 changes the scale of the partition's coefficients and the reset
step, so that repeated adapter words give no wrong decision at any entry of
the step table. Both levels are laid out anew at both speed grades. For the
chip this means:

- **Coefficient scale.** A coefficient is still bits [17:7] of its
  accumulator, now in 32nds of a sample LSB (release 1.4: eighths), so it
  spans -32 to +31.97 LSB and COEF_VALUE counts 4096 to the LSB. Firmware
  that reads coefficients scales them by that.
- **Step.** A step moves a tap a quarter as far as the same value did in
  release 1.4, so release 1.4's step ``s`` has the rate of step ``s + 2``
  now. Every GROUPn_CFG0 resets with step 3, which has the rate of release
  1.4's step 1. Firmware keeps to the table in the interface specification
  (Step size) wherever the adapter can repeat a word, and sets
  ``ref_level`` from 2 to 10. Release 1.6 keeps the table and the reset
  step.
- **Ports, outline, pins, bump map, registers.** Unchanged but for the
  reset value of the step. ID still reads 0x4543_0101.

Release 1.4
===========

Release 1.4 repairs three faults of release 1.3 in the top's RTL and lays
the top out anew at both speed grades. The partition's RTL, constraints and
layout scripts are release 1.3's. For the chip this means:

- **Reset step.** Every GROUPn_CFG0 resets with step 2. Release 1.5
  replaces this step and the table behind it.
- **Training.** Each die's firmware trains on its own: it sets
  ``train_en``, polls LINK_STATUS until ``aligned`` reads 1 and clears
  ``train_en``. ``aligned`` stands until the next training even when the
  far die ends its training first, and ``trained`` takes it at the fall of
  ``train_en``. Firmware no longer clears ``train_en`` on both dies
  together.
- **Fabric reset alone.** The first configuration copy that lands after
  it begins clears ``trained`` and ``aligned``, so ``adapter_rx_valid``
  falls. A copy in flight when ``fabric_rst_n`` falls can land inside the
  reset and clear them there. Firmware
  programs the block again and trains, and the far die trains with it.
- **Ports, outline, pins, bump map, registers.** Unchanged but for the
  reset value of the step. ID still reads 0x4543_0101.

Release 1.3
===========

Release 1.3 repairs five faults of releases 1.0 to 1.2 and is laid out anew
at both speed grades, 4.25 GBd (``signoff/lane_group.toml``,
``signoff/canceller.toml``) and 4.5 GBd (``signoff/lane_group_4g5.toml``,
``signoff/canceller_4g5.toml``). Every view of both levels is new. For the
chip this means:

- **Ports, outline, pins, bump map.** Unchanged at both grades. The top's
  pins are read from a table of release 1.1's pins, the pin stage fails
  unless every pin comes out as in it, and the 4.5 GBd top's sign-off holds
  its pins, pin order and outline to the 4.25 GBd top's. The partitions
  keep their 113.130 x 169.830 um outline and places.
- **Registers.** LINK_STATUS bit 3 is new: ``aligned``, set once the deskew
  has set this training's delays. Firmware sets ``train_en``, polls
  LINK_STATUS until ``aligned`` reads 1 and then clears ``train_en``. ID
  still reads 0x4543_0101 (interface specification, Training).
- **Transmit symbols.** Every UI on ``afe_tx_symbol`` carries an ENRZ
  codeword in every link cycle, in link reset too. A cycle with neither an
  adapter word nor training, such as the first after training, carries the
  codeword of data 000 (0xA9 in each UI), where releases 1.0 to 1.2 sent
  symbol 00 on every wire.
- **AHB after a fabric reset.** A transfer taken at the first or second
  fabric edge after ``fabric_rst_n`` rises, which a bus with a default
  target can give, is performed with its wait cycle.
- **adapter_rx_valid** rises one link cycle after ``train_en``'s link copy
  falls, and only when this training set the deskew delays.
- **Timing views.** The partition's window memories carry their 10% hold
  derate, which the partition's Liberty views and hand-off SDCs reflect. The
  partition keeps 15 ps more hold inside on the AFE sample inputs.

Release 1.1
===========

Release 1.1 adds a 16-bit error count to each group's training checker, read
through two new link-backed registers, ERROR_COUNT01 (0x020) and
ERROR_COUNT23 (0x024), and ID reads 0x4543_0101. The interface
specification gives the registers and the plan the counts' behaviour. The
top was changed by an ECO on release 1.0's routed database, and the
partitions were not touched. For the chip this means:

- **Ports, outline, pins and keep-out are unchanged.** The sign-off run of
  the ECO'd top checks that pins, pin order, outline and the place of every
  kept cell are those of release 1.0. The top's LEF therefore has the same
  pins and obstructions.
- **Partition views are unchanged.** ``lane_group``'s GDS, LEF, Liberty
  and netlist are byte for byte those of release 1.0, and so is its SPEF
  but for the ``*DATE`` header line, which changes when the partition's
  sign-off extracts the same layout again. Release 1.1's manifest names each
  of these files as the same as in release 1.0's hand-off, and is not
  written where one differs; ``make handoff-partition-same`` compares two
  manifests in the same way. The partition's SDCs are new in form only:
  they read without the sign-off command's helpers (see "Hand-off
  constraints").
- **New top views.** The top's GDS, netlist, SPEF and Liberty are new, and
  its SDCs name the reference registers of the ECO'd layout. Every port
  budget is the same as in release 1.0.
- **Firmware.** Margining firmware reads both count registers once all four
  groups are locked, which clears them, and then reads them at the end of
  each measurement (plan, "Error counts").

Release 1.1 is commit 034c18c. The ECO'd top passed ``signoff run
--release`` (run 122), and the whole ``make signoff`` of both releases
passed from a fresh clone (run 123).

The figures below are release 1.0's unless a line names release 1.1. The
ECO's own figures are in the run record of the ECO and in the README.

Release 1.2: the 4.5 GBd grade
==============================

Release 1.2 is release 1.1's block at the 4.5 GBd speed grade: ``link_clk``
at 1.125 GHz (0.888 ns) for 54 Gb/s per module each way. Both levels were
rebuilt from their RTL for the grade, so every view is new, but the block is
a drop-in for release 1.1. What differs for the chip:

- **Clock.** ``link_clk`` is 0.888 ns in functional mode. The fabric clock
  (1.25 ns) and scan shift (10 ns) are unchanged, and so is every cycle
  count at a port.
- **Pins, outline, registers.** Unchanged. The die is 509.706 x 254.610 um,
  every signal pin keeps release 1.1's layer, place and size, and the
  top's sign-off checks pins, pin order and outline against release 1.1's
  routed top. The partitions keep their 113.130 x 169.830 um outline and
  places, the bump map and the M7 to M9 grid are the same, and the
  registers and ID (0x4543_0101) are release 1.1's.
- **Port budgets at the top's pins.** The outside parts keep their own
  delays in picoseconds: AFE 330 ps, adapter 470 ps, AHB-Lite 560 ps, scan
  250 ps. At 0.888 ns the block's own share of an AFE path is 528 ps and of
  an adapter path 388 ps after the 30 ps setup uncertainty. The link
  reset's bound is one period, 888 ps, of which the top's reset tree takes
  330 ps to the partition pins.
- **Partition budgets.** The grade has a set of its own, derived from
  release 1.1's flat boundary table and revised once from the grade's first
  assembly: north inputs 552 ps, north outputs 513 ps, AFE samples and
  symbols 380 ps, link reset 330 ps, shift mode as before. Both sets and the
  flat timing behind the revision are in the hand-off's ``budgets/``.
- **Timing.** Flat timing of both levels with extracted parasitics met with
  no budget miss (run 134): setup +64.18 ps at SS, hold +0.79 ps at FF. The
  hold margin on the AFE sample inputs is thin, +1 to +4 ps by copy at FF,
  against +4.35 ps in release 1.1; an integrator who adds delay between the
  AFE and the block's sample pins keeps it, one who removes some loses it.
- **SLVT share.** 14.9% of the partition's cells, 6.7% of the top's own,
  14.6% of the block (release 1.1: 12.8% and 7.4%). Clock-tree cells keep
  release 1.1's flavours in each clock and role.
- **Power and IR drop.** 55.12 mW a partition at the workload (release
  1.1: 52.58 mW), estimates that rest on the memory models. The supply's 3%
  per rail is split 1.0% inside a partition and 2.0% at the top (release
  1.1: 0.8% and 2.2%): the partition measures 0.766% and the top 1.42%, and
  the summed drop is at most 15.33 mV against 21 mV.
- **Rebuilt.** ``make signoff`` from a fresh clone (run 137) rebuilt the
  three releases and wrote their hand-offs again: GDS, LEF, Liberty,
  netlists and SPEF equal to the signed-off ones but for their dates, and
  SDC commands unchanged.

Outline and placement
=====================

The block is a rectangle with its origin at the lower left corner, and the
core fills the whole die. It is built in R0 (``N`` in DEF). Group ``g``'s AFE
pins lie under partition ``g``, so the chip must place the block with its
south edge against the AFE and the groups in the AFE's order from west to
east. Any other orientation moves the AFE pins off their slices.

=================== ==========================================
item                value (run 119)
=================== ==========================================
die                 509.706 x 254.610 um (129,776 um2)
partition copies    113.130 x 169.830 um each, all R0
channels            11.286 um between copies, 11.664 um to the
                    west and east edges, 11.340 um to the south
north band          73.440 um tall
top standard cells  10,761, of which 7.4% SLVT
signal layers       M1 to M7, the clock on M4 to M7
supply layers       M1, M2, M5 and M6 over the cells, M7 to M9
                    over the whole die
=================== ==========================================

================== ===================== =================
object             lower left (um)       size (um)
================== ===================== =================
``u_group0``       11.664, 11.340        113.130 x 169.830
``u_group1``       136.080, 11.340       113.130 x 169.830
``u_group2``       260.496, 11.340       113.130 x 169.830
``u_group3``       384.912, 11.340       113.130 x 169.830
monitor keep-out   118.437, 181.170      24.000 x 24.000
capture memory 0   69.552, 211.680       16.720 x 42.000
capture memory 1   96.336, 211.680       16.720 x 42.000
================== ===================== =================

The block's wiring uses every layer of the kit up to M9, signals on M1 to M7
and its supply grid on M7 to M9 over the whole die. The hand-off does not
plan for chip signals over the block.

Pins
====

The pins below are read from the final DEF of run 119. Each signal pin is a
rectangle at the die edge, 0.024 x 0.300 um on M5 at the south edge,
0.024 x 0.084 um on M5 at the north edge and 0.084 x 0.024 um on M4 at the
west edge. The east edge has no pin. Positions give the pin centres along
their edge, x for the south and north edges and y for the west edge.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 8 10 26

   * - ports
     - dir
     - edge
     - layer
     - count
     - along the edge (um)
   * - ``afe_rx_sample[383:0]``
     - in
     - south
     - M5
     - 384
     - 13.116 to 489.660
   * - ``afe_tx_symbol[127:0]``
     - out
     - south
     - M5
     - 128
     - 33.948 to 496.620
   * - ``link_clk``
     - in
     - south
     - M5
     - 1
     - 254.844
   * - ``link_rst_n``
     - in
     - south
     - M5
     - 1
     - 252.924
   * - ``adapter_tx_data[47:0]``
     - in
     - north
     - M5
     - 48
     - 128.268 to 377.484
   * - ``adapter_tx_ready``
     - out
     - north
     - M5
     - 1
     - 130.380
   * - ``adapter_rx_data[47:0]``
     - out
     - north
     - M5
     - 48
     - 127.500 to 161.100
   * - ``adapter_rx_valid``
     - out
     - north
     - M5
     - 1
     - 129.324
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - west
     - M4
     - 52
     - 205.740 to 251.532
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - west
     - M4
     - 34
     - 206.892 to 210.060
   * - ``fabric_clk``, ``fabric_rst_n``
     - in
     - west
     - M4
     - 2
     - 213.420, 213.516
   * - ``scan_en``, ``scan_in[19:0]``
     - in
     - west
     - M4
     - 21
     - 183.180 to 205.644
   * - ``scan_out[19:0]``
     - out
     - west
     - M4
     - 20
     - 184.716 to 186.540
   * - ``VDD``
     - inout
     - face
     - M9
     - 120 shapes
     - see "Bump map and feed points"
   * - ``VSS``
     - inout
     - face
     - M9
     - 110 shapes
     - see "Bump map and feed points"

That is 741 signal pins. The AFE pins of each group lie below the partition
pins that they feed, on the same layer, so that the top's route crosses the
south channel straight up. Where that place fell on an M5 supply strap, the
pin moved sideways by whole M5 tracks (52 of the 512 AFE pins when the pin
step learned this, in run 105).

Each sample pin drives an SLVT port buffer (BUFx4_ASAP7_75t_SL) placed in
the south channel straight above it, and that buffer drives the partition
pin. Neither of its nets carries a hold buffer (run 118 on). The hold repair
ahead of the clock balance used to put one or two there, which used up the
top's 40 ps share at SS and which the balanced top did not need. In the final
DEF of run 119 all 384 sample buffers stand within 0.4 um of their pin's x.

===== ============================ =========================== ======================
group samples                      symbols                     AFE pins, x (um)
===== ============================ =========================== ======================
0     ``afe_rx_sample[95:0]``      ``afe_tx_symbol[31:0]``     13.116 to 123.372
1     ``afe_rx_sample[191:96]``    ``afe_tx_symbol[63:32]``    137.532 to 247.788
2     ``afe_rx_sample[287:192]``   ``afe_tx_symbol[95:64]``    261.948 to 372.204
3     ``afe_rx_sample[383:288]``   ``afe_tx_symbol[127:96]``   386.364 to 496.620
===== ============================ =========================== ======================

Within a group the pins run wire by wire, wire 0 at the west, each wire's 24
sample bits followed by its 8 symbol bits, as the partition's south edge
orders them.

The top's floorplan check (``make check-top-floorplan``) holds the die, the
partition and memory places, the keep-out, the pin edges, layers and spans
above, the routing layers, the scan chains and the SLVT share. It passes on
the final DEF of run 119.

Process-monitor keep-out
========================

The test team places a speed-binning process monitor, 20 x 20 um, inside the
block's outline, north of the channel between ``u_group0`` and ``u_group1``.
The block keeps a 24 x 24 um area clear for it (the monitor and a 2 um halo),
from 118.437, 181.170 to 142.437, 205.170 um. The area is centred on the
channel at x = 130.437 um and stands on the partition row, so the monitor
itself belongs from 120.437, 183.170 to 140.437, 203.170 um.

In that area the block has a placement blockage, routing obstructions on M1
to M7 and no rows, so no cell, tap or fill lands in it. Only the top's M8 and
M9 supply straps cross it (1.6 um wide, one every 8 um per rail). The final
DEF of run 119 holds no wire or via of any signal or supply net on M1 to M7
inside it. The area's x range covers the last 6.4 um of ``u_group0``'s north
edge and the first 6.4 um of ``u_group1``'s, where the partitions keep no
pin. The block's own wires go around it:

- The clock H-tree runs north of it, 5.7 um above its north edge, and each
  leaf drops to its partition pin outside x = 118.4 to 142.4 um.
- The capture and readback buses of ``u_group1`` to ``u_group3`` pass north
  of it, above y = 205.2 um, on their way to the fabric logic in the
  north-west.
- The top's grid stops M1 to M7 at its edges.

The block gives the monitor no route out on M1 to M7, because the block's own
wiring fills those layers all round the area. How the monitor's signals and
supply reach it is therefore still to be agreed (see "Open items").

Power
=====

Rails and grid
--------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Timing is signed
off at 0.63 V (SS), and the drop analysis and the limits below take 0.7 V.
The top's grid joins each partition's M6 supply straps through M7.

====== ========== =========== ==================== ======================
layer  direction  width (um)  pitch per rail (um)  where
====== ========== =========== ==================== ======================
M1, M2 rails      0.018       0.54                 rows
M5     vertical   0.12        5.4                  rows and memories
M6     horizontal 0.288       5.4                  rows
M7     vertical   0.544       10.368               whole die
M8     horizontal 1.6         8.0                  whole die
M9     vertical   1.6         8.0                  whole die
====== ========== =========== ==================== ======================

We set the M7 pitch to the partition pitch (124.416 um) divided by 12 and
put one VDD and VSS pair astride each partition's centre line, so that every
copy gets the same via stacks. The layout has this grid from run 117 on.

Bump map and feed points
------------------------

The block's supply pins are the pieces of M9 strap that lie under its bumps.
Each rail has a square lattice of bumps at a 50 um pitch, each with a 16 um
square pad. The VSS lattice is centred on the die (254.853, 127.305 um) and
the VDD lattice is offset from it by 25 um on both axes, so the nearest bumps
of one rail are 50 um apart and the nearest VDD and VSS bumps 35.4 um apart.
A pad covers two straps of its rail, and a bump whose pad lies partly off the
die feeds only the part on the die.

.. list-table::
   :header-rows: 1
   :widths: 8 28 28 8 14 14

   * - rail
     - bump centres, x (um)
     - bump centres, y (um)
     - bumps
     - pin shapes
     - feed points
   * - VDD
     - 29.853 to 479.853, every 50
     - 2.305 to 252.305, every 50
     - 60
     - 120
     - 880
   * - VSS
     - 4.853 to 504.853, every 50
     - 27.305 to 227.305, every 50
     - 55
     - 110
     - 1,100

The feed points stand every 1.6 um along each strap under a pad. They are
listed, layer and place, in ``signoff/canceller.bumps.toml``, which the
top's drop analysis takes as its ideal sources. The power-grid step of the
flow writes the same list for every build, and the committed copy must equal
it (``make canceller-bumps`` renews it). The chip's bumps must land on these
places, or the drop figures below no longer hold.

Current at the workload
-----------------------

Power is measured by sign-off on the testbench's ``workload`` run, which
trains the link and then carries 48 bits per link clock each way, at the TT
corner in functional mode. The current per rail is that power over 0.7 V, and
it flows in equal measure through ``VDD`` and ``VSS``.

================ ========== ===================== ==========
part             power (mW) current per rail (mA)  run
================ ========== ===================== ==========
one partition    52.58      75.1                  119
whole block      228.72     326.7                 119
top alone        18.41      26.3                  119
================ ========== ===================== ==========

The top's sign-off counts each partition with the 52.58 mW of the
partition's own sign-off run, so the top alone is the whole block less four
times that. Averaged over the bumps, the whole block's current is 5.4 mA a
VDD bump and 5.9 mA a VSS bump. The current of single bumps has not been
measured. The memories' power is the figure that sign-off is told (3 mW for
each ``fakeregfile_128x64``, 2.5 mW for each ``fakeram_256x64``), so all of
these are estimates.

Static IR drop
--------------

The limit is 3% of the supply (21 mV) per rail, and the drops of the two
levels add. It was first shared out as 1.0% inside a partition and 2.0% at
the top. Both signed-off layouts then measured their own part, and the split
was revised once to 0.8% (5.6 mV) inside a partition and 2.2% (15.4 mV) at
the top. The partition's drop is counted from its M6 supply pins, and the
top's from the bump feed points to each partition's supply terminal.

.. list-table::
   :header-rows: 1
   :widths: 30 18 32 20

   * - drop
     - limit
     - measured
     - run
   * - partition, VDD
     - 0.8%, 5.6 mV
     - 0.738%, 5.17 mV, at a window memory
     - 119
   * - partition, VSS
     - 0.8%, 5.6 mV
     - 0.730%, 5.11 mV
     - 119
   * - top, VDD, M7 every 10.8 um
     - 2.2%, 15.4 mV
     - 2.10%, 14.7 mV at ``u_group3``
     - 115
   * - top, VDD, M7 every 10.368 um
     - 2.2%, 15.4 mV
     - 1.36%, 9.51 mV at ``u_group3``
     - 119
   * - top, VSS, M7 every 10.368 um
     - 2.2%, 15.4 mV
     - 1.35%, 9.46 mV at ``u_group2``
     - 119
   * - partition and top summed, VDD
     - 3%, 21 mV
     - 14.68 mV at ``u_group3``
     - 119

The summed-drop check (``make summed-drop``) adds the partition's worst drop
to the top's drop at each copy's terminal. In run 119 every sum stays at
least 6.3 mV inside 21 mV:

========== ============ ============ ============ ============
copy       top, VDD     top, VSS     summed, VDD  summed, VSS
           (mV)         (mV)         (mV)         (mV)
========== ============ ============ ============ ============
u_group0   8.98         8.90         14.15        14.00
u_group1   8.78         8.70         13.94        13.81
u_group2   8.47         9.46         13.64        14.57
u_group3   9.51         8.54         14.68        13.65
========== ============ ============ ============ ============

Most of the top's drop comes from the way the analysis lumps a partition's
current. It joins the copy's M6 straps at one terminal on its centre line,
so the whole copy's current runs along a short stretch of M6 to that point.
With M7 every 10.8 um the copies sat differently against the M7 straps, and
``u_group3`` read 14.7 mV against 8.8 mV at ``u_group0`` (run 115). We
re-pitched M7 so that every copy sees the same straps, and the figures of
run 119 above show the copies now within 1.1 mV of each other.

Clocks
======

The block has two clocks, and they are asynchronous. No phase or frequency
relation is assumed between them. Every path between them is a two-stage
synchronizer or data held stable under a synchronized request and
acknowledge, as listed in the top's sign-off configuration. The constraints
bound each crossing to 941 ps, without clock latency and without a hold
check.

========== =========== ============ ============= ===========================
clock      pin         func         shift         domain
========== =========== ============ ============= ===========================
link_clk   south, M5,  0.941 ns     10 ns         partitions, encoder, PRBS,
           x 254.844   (1.0625 GHz) (100 MHz)     deskew, capture write,
                                                  configuration copy
fabric_clk west, M4,   1.25 ns      10 ns         AHB-Lite target and
           y 213.420   (800 MHz)    (100 MHz)     register file
========== =========== ============ ============= ===========================

Uncertainty is 30 ps for setup and 10 ps for hold in both modes. Both clock
pins are driven by a BUFx4_ASAP7_75t_R in the constraints.

Link clock tree
---------------

``link_clk`` enters at the middle of the south edge and climbs the channel
between ``u_group1`` and ``u_group2`` to a centre node in the north band.
From there a two-level H-tree, laid out by script, feeds the four partition
clock pins (each at the middle of its partition's north edge), and a branch
behind the centre node feeds the top's own registers. The trunk and both
second-level nodes run north of the keep-out. The top's branch uses the same
LVT buffers as the partition's own tree, so that both scale alike between
corners.

Each partition's registers sit its insertion delay behind its clock pin, and
its timing views count that delay into every arc. So that the registers of
both levels are clocked together, the top's tree clocks each partition pin
earlier than its own registers by the partition's mean clock arrival. We
take that arrival from the partition's views step, which measures it at SS
and FF (227.5 and 135.8 ps in run 119, on the flow's own extraction).
After routing, a clock
balance stage measures the lead on the extracted top at both corners and
swaps the threshold flavour of the buffers in the top's branch and in the
four branches to the partition pins, taking the combination with the
smallest lead error over the four copies at both corners.

===================================== ============ ============
lead of the partition pins (run 119)  SS           FF
===================================== ============ ============
aim, the partition's insertion        227.5 ps     135.8 ps
as routed, before the balance         207.1 ps     121.9 ps
after the balance, per copy           230.0 to     130.9 to
                                      231.8 ps     132.1 ps
left over, per copy                   +2.5 to      -3.7 to
                                      +4.3 ps      -4.9 ps
===================================== ============ ============

The balance works on the flow's own extraction, and the lead above rests on
it. Run 118's last layout gave the same report. Timed flat on sign-off's
extraction of both levels, the layout gives the arrivals below. They count
from the ``link_clk`` pin and are the mean of the early and late arrival,
and a spread is the range over the registers of that level.

=============================================== ================ ================
link_clk arrival, ps (run 119, flat)            SS               FF
=============================================== ================ ================
partition clock pins                            223.7 to 230.1   148.6 to 152.1
spread of the four pins                         6.4              3.5
partition insertion, pin to registers, mean     231.6 to 231.8   138.9 to 139.4
partition registers, mean, per copy             455.5 to 461.8   288.0 to 291.0
spread within a copy                            16.5             14.3
top registers, mean                             457.2            281.6
spread over the top's registers                 22.7             25.2
all registers, mean                             458.2            288.8
=============================================== ================ ================

So at SS each copy's registers lie -1.7 to +4.6 ps from the top's on
average, and at FF each copy's run 6.4 to 9.4 ps later. With sign-off's
extraction the pins of ``u_group2`` and ``u_group3`` come 4.8 to 6.4 ps
after the west pair at SS, which the flow's extraction did not show. At FF
the partition's insertion in place is also 3.1 to 3.6 ps longer than its
views give, and the balance left the lead up to 4.9 ps short. Flat timing
does not run the TT corner. There, the top's sign-off puts the top's
registers at a mean of 345.2 ps, with a largest clock slew of 29.6 ps
(run 119). For the partition alone, sign-off measured a mean arrival of
236.4 ps (SS), 175.3 ps (TT) and 140.5 ps (FF), a skew of 16.6 ps and a
largest clock slew of 42.8 ps at TT (run 119).

Note that the port budgets below count from the mean clock arrival at the
top's registers, not from the clock pin. For them to hold as signed off, the chip's
own interface registers must be clocked level with the block's registers.
A chip that clocks the AFE and the adapter from the same link clock therefore
delivers ``link_clk`` to the block's pin earlier than to those registers by
that arrival (457.2 ps at SS and 281.6 ps at FF in run 119), just as the top
leads its partitions.

Fabric clock tree
-----------------

``fabric_clk`` has no partition sink. It gets a plain tree in the north-west,
built by the tree builder. On the routed top, sign-off puts its clock pins
at 109.1 to 111.5 ps at SS (mean 110.4 ps), with means of 82.1 ps at TT and
66.3 ps at FF (run 119).

Resets
======

``link_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage reset synchronizer in its
own domain, one at the top for each domain and one in each partition for the
link reset. ASAP7's scan flops have no asynchronous reset, so every other
register takes a synchronous reset from its synchronizer. A reset therefore
clears these registers only while its clock runs, and both clocks must run
for the minimum length below.

======= =============== ======================== =======================================
reset   pin             minimum low time          effect alone
======= =============== ======================== =======================================
link    south, M5,      16 link_clk and          link domain to its reset values, every
        x 252.924       4 fabric_clk cycles      tap cleared, ``trained`` cleared,
                        (15.1 ns at the          link-ready falls
                        functional clocks)
fabric  west, M4,       16 fabric_clk and        register file to its reset values, any
        y 213.516       8 link_clk cycles        AHB access ends, the whole file is
                        (20.0 ns)                copied to the link after release, and
                                                 the first copy that lands after the
                                                 reset begins clears ``trained``
======= =============== ======================== =======================================

The link minimum covers the synchronizer, the 8-cycle partition pipeline and
the fabric-side synchronizer of link-ready. A longer link reset with
``link_clk`` stopped is allowed. Link-ready then falls at once, and the
fabric side answers link-backed reads with ERROR.

The specification defines each reset alone and both together, so no order is
required between them. After a link reset alone, the ``trained`` flag stays
clear and firmware must train the link again. A fabric reset alone returns
the register file to its reset values, and after its release the whole file
is copied to the link, so the link then runs on the reset configuration.
The first copy that lands after the reset begins clears ``trained`` and
``aligned`` and ``adapter_rx_valid`` falls (see the interface specification,
Port behaviour in reset), so firmware programs the block again and trains,
and the far die must train with it. What each port does during a reset, and
the outcome of an access in the first cycle after one, is in the interface
specification (Port behaviour in reset, Concurrent requests).

Both reset pins have an input delay of 0 and no hold check. ``link_rst_n``
must reach the synchronizer stages within 941 ps of the pin, of which the
top's buffer tree takes 350 ps to the partition pins. ``fabric_rst_n`` must
reach its stages within 1,250 ps. In shift mode both bounds are 10 ns. Both
pins are driven by a BUFx4_ASAP7_75t_R in the constraints.

Scan
====

Every flip-flop is on a scan chain except the synchronizer stages, the reset
synchronizers and the top's link-alive flop. The chains hold 2,289 flops at
the top and 8,809 in each partition. Shift drives both clocks at 10 ns
(100 MHz) with ``scan_en`` high, and capture uses the functional
constraints. Each partition has four chains of its own, and the top's four
chains are cut by clock domain.

========= ======================== ============ ========== ============
chain     runs through             clock        flops      output
========= ======================== ============ ========== ============
0 to 2    ``u_group0``             link_clk     2,202      true
3         ``u_group0``             link_clk     2,203      inverted
4 to 7    ``u_group1``             link_clk     as 0 to 3  as 0 to 3
8 to 11   ``u_group2``             link_clk     as 0 to 3  as 0 to 3
12 to 15  ``u_group3``             link_clk     as 0 to 3  as 0 to 3
16        top                      link_clk     1,005      inverted
17        top                      link_clk     1,005      inverted
18        top                      fabric_clk   139        inverted
19        top                      fabric_clk   140        true
========= ======================== ============ ========== ============

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, and chains ``4g`` to
``4g+3`` are those of partition ``g``. The lengths and output polarities are
those traced on the final netlists of both levels in run 119.
The scan flop has only an inverted output, so the data inverts at every step
and a chain's output is true or inverted as its path gives. The longest
chain sets the load time. One load of all chains in parallel takes 2,203
shift cycles, 22.03 us at 100 MHz.

Off the chains:

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - flops
     - count
     - reason
   * - partition reset synchronizer, both stages
     - 2 in each copy
     - asynchronous clear, and the kit has no scan flop with one
   * - top reset synchronizers, link and fabric
     - 4
     - the same
   * - link-ready release stages and ``link_alive``
     - 3
     - cleared asynchronously by ``link_rst_n``, the same
   * - both stages of the configuration and readback handshake
       synchronizers and of the link-alive synchronizer
     - 10
     - the plan keeps every synchronizer stage off the chains

The logic that only these flops feed is therefore not observed by scan. The
clock gates take ``scan_en`` as their test enable, so every gated register
shifts.

The scan flush (``make scan-flush``) shifts a pattern through all 20 chains
of the assembled final netlists and compares at least 512 bits of each. It
passed on all 20 chains in run 119.

Port budgets of the top
=======================

Every budget counts from the mean clock arrival at the top's registers (see
"Clocks"). Minimum delays are 0 throughout. In functional mode:

=========================================== ====== =========== ======== ========
ports                                       edge   clock       in (ps)  out (ps)
=========================================== ====== =========== ======== ========
``afe_rx_sample``, ``afe_tx_symbol``        south  link_clk    330      330
``adapter_*``                               north  link_clk    470      470
``ahb_*``                                   west   fabric_clk  560      560
``scan_in[17:0]``, ``scan_out[17:0]``       west   link_clk    250      250
``scan_in[19:18]``, ``scan_out[19:18]``     west   fabric_clk  250      250
``scan_en``                                 west   held at 0
=========================================== ====== =========== ======== ========

In shift mode both clocks run at 10 ns and ``scan_en`` is held at 1. Every
input keeps 4,000 ps outside. Outputs keep 4,000 ps outside, except those
that a partition drives (``afe_tx_symbol`` and ``scan_out[15:0]``), which
keep 3,700 ps. The partition's own outputs already keep 4,000 ps behind its
pins, so the top's route needs a share of its own. The layout has been built
and timed with 3,700 ps from run 118 on.

========================== ===================================================
assumption                 value
========================== ===================================================
data and scan inputs       driven by BUFx2_ASAP7_75t_R
clocks and resets          driven by BUFx4_ASAP7_75t_R
every output               10 fF of load
derates                    5% early and late on cells and wires, 10% on the
                           ``fakeram_256x64`` arcs and checks
========================== ===================================================

Every switching port has a buffer at the top, so the chip sees one known cell
behind each pin. The constraints are ``constraints/canceller_func.sdc`` and
``constraints/canceller_shift.sdc``. The top's sign-off configuration holds
the same budgets, drivers and loads, and fails a constraint that loosens
them.

At the top's sign-off (run 119) every budget was met, with setup +95.8 ps
at SS and hold +3.5 ps at FF over both modes. On the same layout the flow's
own timing after the clock balance read setup +81.2 ps and hold +5.7 ps.

Partition budgets and flat timing
=================================

The partition is closed on its own against one set of port budgets, and the
top is closed against the same set from the other side. The first set was
written before the first full assembly. It was revised once from the flat
timing of that assembly (run 110, run 108's top with run 016's partition),
and both levels were then built against the revised set (the partition from
run 017 on, the top from run 111 on). Budgets count from the mean clock
arrival at the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - partition ports
     - edge
     - first set
     - revised
   * - ``afe_rx_sample`` (in)
     - south
     - 360 ps
     - 370 ps
   * - ``afe_tx_symbol`` (out)
     - south
     - 360 ps
     - 360 ps
   * - ``tx_symbol``, ``cfg_*``, ``coef_index``, ``scan_in`` (in)
     - north
     - 565 ps
     - 565 ps
   * - ``rx_data``, ``capture_data``, ``coef_value``, ``scan_out`` (out),
       outside the partition
     - north
     - 565 ps
     - 545 ps
   * - ``link_rst_n`` (in)
     - north
     - 0 ps
     - 350 ps
   * - all inputs in shift mode
     - both
     - 4,000 ps
     - 4,300 ps
   * - all outputs in shift mode
     - both
     - 4,000 ps
     - 4,000 ps

Minimum delays are 0. The partition's inputs are driven by
BUFx2_ASAP7_75t_R (BUFx4_ASAP7_75t_R for its clock and reset), its south
outputs load 4 fF and its north outputs 6 fF, and its outputs are held to a
slew of 100 ps. Run 110 showed why the set changed:

- ``afe_rx_sample`` reached the partition pins 355 to 366 ps after the
  partition's mean register clock (first set 360 ps), so the top's share
  behind the 330 ps outside grew from 30 to 40 ps.
- ``coef_value`` and ``capture_data`` took up to 18 ps more inside the
  partition than the 346 ps that the first set allowed, while the top's side
  kept at least 71 ps, so 20 ps moved to the partition.
- The link reset reached the pins 155 to 314 ps after the top's pin, so the
  top now takes 350 ps of the 941 ps bound and the partition 591 ps.
- In shift mode the top's route added up to 258 ps to the 4,000 ps outside
  budget of the inputs.

``make flat-timing`` times both levels flat, each copy with the partition's
own parasitics, at SS for setup and at FF for hold, in both modes. For every
copy and interface it reports the boundary slack and whether each level kept
its own share of the revised set. Its recent results:

===== ======================== ============== ============= ==============================
run   layouts                  setup, SS      hold, FF      budget check
===== ======================== ============== ============= ==============================
110   top 108, partition 016   +6.74 ps       +2.98 ps      basis of the revision
112   top 111, partition 017   -78.70 ps      -29.02 ps     partition views timed 87 ps
                                                            early
114   top 113, partition 017   -9.30 ps       -6.05 ps      clock lead 29 ps short
116   top 115, partition 017   +4.28 ps       +11.49 ps     first form of the check, which
                                                            did not track slack
117   top 117, partition 018   +45.30 ps      +5.70 ps      12 misses
118   top 118, partition 018   +45.30 ps      +5.56 ps      no miss
119   top 119, partition 119   +49.61 ps      +2.73 ps      no miss, on sign-off's
                                                            parasitics
===== ======================== ============== ============= ==============================

Runs 117 and 118 time the flow's own extraction of both levels. Run 119 times
the netlists and parasitics that the two sign-off runs judged, and the
hand-off carries its report. Paths inside each copy keep the partition's own
slack there (+49.61 ps at SS and +12.17 ps at FF). The worst boundary slack
of each copy in functional mode (run 119):

========== ================================ ================================
copy       setup, SS (interface)            hold, FF (interface)
========== ================================ ================================
u_group0   +93.6 ps (``afe_tx_symbol``)     +5.8 ps (``afe_rx_sample``)
u_group1   +93.7 ps (``afe_tx_symbol``)     +5.9 ps (``afe_rx_sample``)
u_group2   +87.0 ps (``afe_tx_symbol``)     +2.7 ps (``afe_rx_sample``)
u_group3   +88.6 ps (``afe_tx_symbol``)     +4.2 ps (``afe_rx_sample``)
========== ================================ ================================

No level uses more than its share of the revised set, at any copy and in
either mode, so every copy and the top close flat against the one revised
set. The least margin is at ``u_group2``. Its AFE samples reach the
partition pin 5.4 ps after the partition's mean register clock at FF, and
its AFE outputs leave 1.6 ps of the top's share unused at SS.

Run 117 had 12 misses. The AFE sample inputs of every copy arrived 32.0 to
74.8 ps late at SS, because the hold repair had put buffers behind the port
buffers. In shift mode the AFE and scan outputs missed by 24.2 to 220.2 ps,
because the top's ports kept the same 4,000 ps as the partition's pins and
left the top's route no share. Run 118 removed them with the sample port
buffers described under "Pins" and the 3,700 ps of "Port budgets of the
top".

Hand-off constraints
====================

The hand-off carries each level's SDC of both modes in a form that reads on
its own, with the handed netlist, SPEF and views and the kit's cells. The
project's constraints take each budget's reference register from the sign-off
tool's helper, which measures the loaded layout. ``make handoff`` calls that
helper once per level and mode, on the netlist and parasitics that the
level's sign-off run judged, with SS, TT and FF loaded together, and writes
the register it returns into every port delay as
``-reference_pin [get_pins NAME]``. The helper takes the register clock pin
whose arrival stays nearest the mean arrival of its clock over the level's
registers at all three corners, so one file serves every corner. A comment
above each group of delays says so and names the run by its report's
checksum, and the head of the budgets lists the layout's and parasitics'
checksums with the mean and the register's own arrival at each corner. The
handed files source nothing and set the clocks propagated. The reset inputs
keep their delay without a reference register, as in the project's
constraints, because their bounds count from the port.

========== ========== =================================================== =================== =======================
level      clock      reference register clock pin                        mean, SS/TT/FF (ps) register, SS/TT/FF (ps)
========== ========== =================================================== =================== =======================
canceller  link_clk   ``u_capture_buffer.post_remaining[2]$_SDFFE_PP0P_`` 457.2/345.2/281.6   456.6/345.4/282.1
canceller  fabric_clk ``u_ahb_target.config_file[58]$_SDFFE_PP0P_``       110.4/82.1/66.3     110.4/82.1/66.2
lane_group link_clk   ``u_symbol_history.history[4][4]$_SDFF_PP0_``       236.3/175.3/140.6   236.3/175.3/140.5
========== ========== =================================================== =================== =======================

The pins are ``CLK`` of these registers, found on the sign-off runs of
run 119. Both modes give the same registers.

The link reset's inner share
----------------------------

One constraint of the top ends inside the block. Of the link reset's 941 ps
bound, the top's reset tree takes 350 ps from ``link_rst_n`` to the
partition pins ``u_group*/link_rst_n``, and the partitions' own share begins
there. The handed ``canceller_func.sdc`` keeps this line. The top's timing
models leave it out, as they leave out every exception that ends on an inner
pin. In ``canceller_ss.lib``, ``canceller_tt.lib`` and ``canceller_ff.lib``
the pin ``link_rst_n`` has only a setup check against ``link_clk`` and one
against ``fabric_clk``, with no hold or recovery check, and nothing of the
350 ps share or of the 941 ps bound as such. The share lies wholly inside
the block and was met at sign-off, so the chip owes nothing to it. Timed by
the models, the reset's reach to its synchronizers shows only as those two
setup checks at the pin, which the chip's timing applies to whatever drives
``link_rst_n``. To see the share itself, the integrator must time the block
from its handed netlist and SPEF with the partition's models and the handed
SDC, as the hand-off check does. There it keeps 143.3 to 192.3 ps at SS.

Check against the flat timing
-----------------------------

``make handoff-sdc-check`` reads each handed SDC in a session of its own per
mode and corner (func and shift, SS for setup and FF for hold), with only the
handed files. The top gets its netlist and SPEF with the partition's handed
models, and the partition gets its own netlist and SPEF. The check fails on
any warning or error while the SDC is read, on any port delay of the
project's constraints that the handed SDC does not set alike, and on a
boundary that flat timing times and the handed SDC leaves untimed. It then
prints the boundary slack of every copy and interface beside that of the flat
report, and writes the table to ``sdc_check/differences.txt`` in the
hand-off's work folder. ``make handoff-sdc-check-negative`` shows it failing
on a reference pin that does not exist and on a dropped output delay.

On the layouts of run 119 it passed, and the handed SDCs give the boundary
slack below, as handed minus flat over the four copies:

============== ================= ================= ==========================
interface      func, SS (ps)     func, FF (ps)     note
============== ================= ================= ==========================
afe_in         +0.68             +0.38
afe_out        -0.92 to -0.91    -0.82 to -0.81
tx_symbol,     +0.06 to +0.10    -0.09 to -0.05
cfg,
coef_index
coef_value,    -1.79 to -0.32    -0.15 to +0.28    model against flat
rx_data,
capture_data
scan_in        +0.68 to +0.70    +0.36 to +0.37    -4.46 to +0.70 in shift
                                                   at SS, 5,468 ps of slack
scan_out       -1.38 to -1.10    -0.87 to -0.40
link_rst_n     -443.98 to        no hold check     the path ends at the pin
               -439.40
============== ================= ================= ==========================

Shift mode gives the same figures within 0.01 ps except where noted. Most of
the difference comes from the reference register. The flat timing takes the
top register nearest the top's mean at each corner alone, and the handed SDC
one register for all three corners, so a copy's inputs gain about what its
outputs lose. The rest, up to 1.8 ps on the partitions' north outputs, is the
partition's timing model against its flat netlist. At ``link_rst_n`` the handed session
ends the path at the copy's pin, the 350 ps share in functional mode, while
flat timing follows it through to the synchronizer, so the figures differ by
the partition's own part of the reset path. In shift mode that gives +214.6
to +214.9 ps. The partition alone with its handed SDC gives the same worst
slack as with the project's SDC, except -0.52 ps at SS in functional mode
(36.53 against 37.05 ps).

Estimates and limits of the results
===================================

Some figures in these notes are estimates, and some checks are narrower than
their names suggest:

- The kit's ``fakeregfile_128x64`` (two in each partition) and
  ``fakeram_256x64`` (the two capture memories) have typical timing views
  only. Their arcs carry 10% derates, and every slack on a path through them
  is an estimate.
- The memories' power is the figure that sign-off is told (3.0 and 2.5 mW),
  so the block's power, its current per rail and its drop are estimates.
- Power comes from a simulation without cell delays, so glitch power is left
  out.
- The memories have no layout in the kit. They stay empty cells in the GDS,
  LVS takes them as their LEF pins, and DRC does not see inside them. The
  chip team must supply their layouts.
- ASAP7 has one set of RC rules, which serves the slow and the fast corner.
- The kit has no LVS deck, so sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device. Its DRC ran on 266 of the die's 1,326
  windows (run 119), and it does not judge the markers of the rules that
  stock blocks break too.
- The top's sign-off times the partitions by their Liberty views, not flat.
  Flat timing across both levels is the project's own script.
- The clock balance, and so the lead figures in "Clocks", rest on the flow's
  extraction. Flat timing of run 119 uses sign-off's, which puts the east
  pair of partition pins up to 6.4 ps after the west pair at SS.

Open items
==========

- **Process monitor connections.** The block reserves the keep-out but gives
  the monitor no route out on M1 to M7, and only supply straps pass above
  it. How its signals and supply reach it must be agreed with the test team.
- **Memory layouts.** The GDS holds empty cells for all ten memories.
- **Clock trunk.** The H-tree's trunk and bars have no rule of double width
  and spacing yet.

Rebuilding the views
====================

The block builds from a clean checkout with the installed tools.

``make signoff`` builds the partition to GDS and writes its views, signs it
off, builds the top against those views and signs it off, and then runs the
project's own checks. These are the floorplan and scan checks of both
levels, the scan flush of all 20 chains, the four-state reset checks, flat
timing with its fault case, and the summed drop. ``SIGNOFF_RECORD=--record``
adds the figures to the run table. The block is signed off only when this
run gives ``SIGNOFF PASS`` at both levels and every check passes, or a miss
stands listed in ``signoff/pending``.

The same command builds the 4.5 GBd levels beside them, with the same
checks, and writes both hand-offs, ``build/handoff/`` and
``build/handoff_4g5/``. Run 140 did so for release 1.3. Releases 1.0 to 1.2,
with release 1.1's ECO, build at commit 716aafb, where run 137 rebuilt all
three to their signed-off DEFs.

``make handoff`` collects the views for chip integration in
``build/handoff/``. It builds no layout. Every view is written from the
layout and the parasitics that the level's own sign-off run judged, and the
flat timing is run again on those.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - folder or file
     - contents
   * - ``canceller/``, ``lane_group/``
     - for each level, the GDS, the LEF abstract, Liberty views at SS, TT
       and FF, the final netlist, SPEF at maximum RC (SS) and minimum RC
       (FF), and the SDC of each mode (``func``, ``shift``), which reads
       on its own (see "Hand-off constraints")
   * - ``budgets/``
     - the partition's first and revised budget sets (constraints and
       sign-off configuration), a table of both, the flat timing behind the
       revision (run 110) and the flat timing of the final sign-off runs
   * - ``README``
     - the pins of each abstract by edge and layer, and the parasitic
       corners of each level
   * - ``MANIFEST``
     - every file with its checksum

The manifest is written only when both levels' sign-off reports say
``SIGNOFF PASS`` and every file that they judged is unchanged. Run 119
wrote it.

Single views can be rebuilt on their own:

=============================== ==============================================
target                          builds or checks
=============================== ==============================================
``make final``                  partition DEF, netlist and GDS
``make lane_group-views``       partition LEF, Liberty at SS, TT and FF, and
                                its insertion delay at SS and FF
``make canceller-final``        top DEF, netlist and merged GDS
``make canceller-bumps``        renews the committed bump map
``make check-top-floorplan``    the top's floorplan and scan check
``make flat-timing``            flat timing of both levels
``make handoff-sdc-check``      the handed SDCs against the flat timing
``make summed-drop``            partition and top drop at each copy
``make scan-flush``             the scan flush of all 20 chains
=============================== ==============================================
