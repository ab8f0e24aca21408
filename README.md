# Gladstone-EC

Gladstone-EC is the receive echo and near-end crosstalk (NEXT) canceller of a
simultaneous-bidirectional chiplet link module. It subtracts a replica of our
own transmitter's echo and of the neighbouring wires' NEXT from the 6-bit AFE
samples of 16 wires, then slices and decodes the far-end ENRZ codewords: 48
bits per 1.0625 GHz link clock in each direction (51 Gb/s). The replica taps
adapt by sign-sign LMS. The design is built in ASAP7 as one hardened
partition, `lane_group`, placed four times along the south edge, and the top
level `canceller` with the AHB-Lite target, the encoder, the training PRBS,
the deskew and a capture buffer.

**Release 1.2** is the 4.5 GBd speed grade of release 1.1: the same function,
ports, pins and outline with the link clock at 1.125 GHz (0.888 ns, 54 Gb/s
per module each way), both levels rebuilt from their RTL
(`signoff/lane_group_4g5.toml`, `signoff/canceller_4g5.toml`; plan,
"Release 1.2: the 4.5 GBd speed grade"). Its status and results are below,
next to release 1.1's.

![routed top level, release 1.2](doc/images/canceller_4g5_routed.png)

The routed top of the 4.5 GBd grade (run 134), which keeps release 1.1's
die, partition places and pins. The routed partition of the grade is
`doc/images/lane_group_4g5_routed.png`.

![routed top level, release 1.1](doc/images/canceller_eco1_routed.png)

The routed top of release 1.1 (run 121), the released top with the ECO of
the error counts, which looks as release 1.0's did (run 119, in
`doc/images/canceller_routed.png`): four `lane_group` partitions along the
south edge, the process-monitor keep-out north of the channel between
`u_group0` and `u_group1`, and the top's logic and capture memories in the
north band.

**Release 1.1** adds per-group error counts of the training checkers,
ERROR_COUNT01 and ERROR_COUNT23, and ID 0x4543_0101, as an ECO on release
1.0's routed top (plan, "Release 1.1: the error-count ECO"). Its RTL and
bench are patches under `eco/eco1`, and the released RTL, bench and scripts
are unchanged. The ECO'd top is `signoff/canceller_eco1.toml`. The
partitions are release 1.0's. Ports, pins and outline are unchanged, and for
integration there are new top views and two new registers
(`doc/integration.rst`, Release 1.1). The ECO'd top passed its sign-off
(run 121, 30 checks) and `signoff run --release` (run 122,
`SIGNOFF PASS canceller_eco1`, 31 checks, nothing open). `make signoff`
then passed all 25 steps from a fresh clone with an empty `build/`
(run 123, commit 034c18c). It rebuilt and signed off release 1.0, applied
the ECO, signed off the ECO'd top and wrote both releases' hand-offs. The
rebuilt layouts have the same DEF checksums as the released ones (runs 119
and 121). This is **release 1.1, commit 034c18c** (tag `v1.1` in the working
checkout). Its sign-off inputs are the same as those of 9bba946, which the
release run judged. The results of the ECO are in the second table below.

Both levels are signed off: `make signoff` passed from a fresh checkout with
an empty `build/` (run 119, commit f8526c8), with `SIGNOFF PASS lane_group`
(28 checks), `SIGNOFF PASS canceller` (29 checks), flat timing met at every
copy inside the revised budgets, the summed drop within 3% and the hand-off
written. Both levels then passed `signoff run --release` (run 120), so this
is **release 1.0, commit 336ff88** (tag `v1.0`). Its design and flow are
run 119's, and its testbench is the newer one of 916de2c, which the release
runs judged. The whole `make signoff` was not run again on 336ff88.

## Results

Each figure names the run in `runs/` that made it and the commit of that run.
Figures that rest on the memories' typical-only timing views are estimates.

| target | limit or plan | result | run, commit |
|---|---|---|---|
| receive throughput | 48 bits per link clock | 48.000 | bench `test=workload`, run 119, f8526c8 |
| transmit throughput | 48 bits per link clock | 48.000 | same |
| sample to `rx_data` | at most 9 cycles | 6 in the partition, 8 to `adapter_rx_data` before deskew | bench `test=latency`, run 119, f8526c8 |
| error sign to updated coefficient | at most 6 cycles | 2 (whole loop 8) | bench `test=latency`, run 119, f8526c8 |
| partition cells | 56,101 at `DENSE_TAPS` = 3 (plan, Size and power by unit) | 56,099 standard cells and 2 memories synthesized, 63,278 placed | run 119, f8526c8 |
| top's own cells | 7,616 (plan, Size and power by unit) | 7,610 standard cells synthesized | run 119, f8526c8 |
| power at the workload | 52.6 mW a partition, 228.4 mW the block (plan, Size and power by unit) | 52.58 mW a partition, 228.72 mW the block (estimate: memory models) | run 119, f8526c8 |
| partition outline | at most 19,300 um2 | 113.13 x 169.83 um, 19,213 um2, 55.4% | run 119, f8526c8 |
| top outline | at most 130,000 um2 | 509.706 x 254.610 um, 129,776 um2 | run 119, f8526c8 |
| partition setup at SS, hold at FF, sign-off | 0 or better | +37.0 ps, +12.2 ps | run 119, f8526c8 |
| top setup at SS, hold at FF, sign-off | 0 or better | +95.8 ps, +3.5 ps (against the partition's views) | run 119, f8526c8 |
| flat setup at SS, hold at FF, both modes | 0 or better, every copy inside the revised budgets | +49.6 ps, +2.73 ps, no budget miss | run 119, f8526c8 |
| copy lead, flat | copy's registers level with the top's | -1.7 to +4.6 ps at SS, +6.4 to +9.4 ps at FF | run 119, f8526c8 |
| flow against sign-off | within 10 ps | partition within 1 ps (run 018); top hold 2.2 ps, register setup 6.7 ps | runs 018 and 119 |
| clock slew at TT | at most 60 ps | partition 42.8 ps, top 29.6 ps | run 119, f8526c8 |
| SLVT share | at most 32% of cells | partition 12.8%, top 7.4% | runs 018 and 118 |
| static IR drop, partition | at most 0.8% | 0.74% (5.17 mV) | run 119, f8526c8 |
| static IR drop, top | at most 2.2% | 1.36% (9.51 mV, VDD at `u_group3`) | run 119, f8526c8 |
| summed IR drop, partition and top | at most 3% (21 mV) | 14.68 mV worst (VDD, `u_group3`) | run 119, f8526c8 |
| routing, DRC, LVS, both levels | clean | 0 router markers, DRC and LVS pass | run 119, f8526c8 |
| mutants, partition | 85% of 30, 70% of 20, own bench | 100% and 100% (bench of 916de2c); 96.7% and 95% in run 119 | run 120, 916de2c |
| mutants, top | 85% of 30, 70% of 20, own bench | 93.3% and 85%, counting the bench's twelve runs only; survivors 16 (bounded proof), 25 (run `test=leak15`), 95 (induction proof), 108 and 110 (argued in `runs/120-release.rst`) | run 128, e82624e |
| coverage | 90% of lines and branches | partition 100% and 100%, top 97.0% and 96.5% | run 119, f8526c8 |
| gate-level runs | all pass | partition 24 of 24, top 24 of 24 | run 119, f8526c8 |
| scan flush, 20 chains | all pass | 20 of 20 | run 119, f8526c8 |
| four-state reset, RTL, synthesized and final netlists | no X on control outputs or accumulators | pass, from X and with the windows off | run 119, f8526c8 |
| sign-off verdict | SIGNOFF PASS | PASS at both levels | run 119, f8526c8 |
| release | `signoff run --release` passes at both levels | SIGNOFF PASS at both levels (29 and 30 checks), nothing open | run 120, 336ff88 |

### Release 1.1 (ECO of the error counts)

Every figure is from run 121 (`runs/121-eco1.rst`), at commit 7b1ef99,
unless it names another run. The partition's figures are release 1.0's.

| target | limit or plan | result |
|---|---|---|
| changed logic | the endpoints that synthesis of the patched RTL changes, proved | 41 changed endpoints, 65 new registers, 925 cells of cones |
| ECO targets (plan, Budget of the ECO) | at most 1,100 added, 250 removed, 0 resized or moved, 2,500 nets rerouted | 1,039 added, 221 removed, 0 resized, 0 moved, 2,207 rerouted |
| frozen: pins, pin order, outline, placement | unchanged but the listed removed cells | pass |
| equivalence with the patched RTL's netlist, and with the RTL | pass | pass |
| top setup at SS, hold at FF, sign-off | 0 or better | +36.8 ps, +5.2 ps (release 1.0: +95.8, +3.5) |
| flat setup at SS, hold at FF, both modes | 0 or better, no budget miss | +36.33 ps, +4.35 ps, no budget miss |
| static IR drop, top | at most 2.2% | 1.36% |
| summed IR drop | at most 3% (21 mV) | 14.68 mV worst (VDD, `u_group3`) |
| power at the workload | estimate | 228.98 mW (memory models; release 1.0: 228.72) |
| mutants, top, own bench | 85% of 30, 70% of 20 | 93.3% and 95%, counting the bench's twelve runs only; survivors 17 (bounded proof), 25 (run `test=leak15`) and 96 (induction proof), all in release 1.0's logic (run 129, e82624e; `runs/124-bench-items.rst`) |
| bench runs, gate-level runs | all pass, at most 12 runs | 12 of 12, gate-level 24 of 24 (run 129, e82624e); apart from the twelve: saturation run passed (10.5 s of simulation, run 123), `test=leak15` passed (run 130) |
| scan flush, 20 chains; chains 16 and 17 | all pass; differ by at most one | 20 of 20; 1,037 and 1,037 |
| four-state reset, patched RTL and ECO'd final netlist | no X | pass |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS canceller_eco1, 30 checks (second whole run; the first was killed for memory); 31 checks with the record check in run 123, 034c18c |
| whole `make signoff` from a fresh clone | every step passes | 25 of 25 in 3 h 50 min: release 1.0 rebuilt and signed off, the ECO, its checks, both hand-offs (run 123, 034c18c) |
| release | `signoff run --release` passes | SIGNOFF PASS canceller_eco1, 31 checks, nothing open, record 19 of 19 (run 122, 9bba946) |
| partition files against release 1.0's hand-off | GDS and views byte for byte the same | against run 119's hand-off: GDS, LEF, three Liberty views and netlist the same, SPEF the same but for its `*DATE` line (run 121's build, 034c18c); against release 1.0's hand-off of the same build: all 8 the same (run 123, 034c18c) |

### Release 1.2 (the 4.5 GBd grade)

Release 1.1's function at a 0.888 ns link clock, both levels rebuilt from
their RTL against the grade's revised budget set. The partition's figures
are from its sign-off run of run 134 at commit 318024f, the top's from run
134 at commit 37b0618, unless a cell names another run. Release 1.1's
figure follows in brackets where the two differ.

| target | limit or plan | result |
|---|---|---|
| link clock | 0.888 ns (1.125 GHz) | 0.888 ns at both levels (0.941 ns) |
| throughput | 48 bits per link clock each way | 48.000 and 48.000, bench `test=workload` (54 Gb/s per module at 0.888 ns) |
| partition cells | at most 1.5 x 58,000 synthesized | 56,914 standard cells and 2 memories synthesized, 64,178 placed (56,099 and 63,278) |
| top's own cells | at most 1.5 x 22,000 synthesized | 8,096 standard cells synthesized, 10,801 placed (release 1.0's top: 7,610 synthesized) |
| partition core | the released 2,055 sites by 621 rows | 2,055 x 621, 51.7% at the floorplan, 55.6% routed; die 113.13 x 169.83 um (same) |
| top outline, pins | release 1.1's die, pins and pin order | 509.706 x 254.610 um; frozen pins, pin order and outline pass against release 1.1's routed top |
| partition setup at SS, hold at FF, sign-off | 0 or better | +65.2 ps, +14.0 ps (+37.0, +12.2) |
| top setup at SS, hold at FF, sign-off | 0 or better | +78.4 ps, +0.1 ps (+36.8, +5.2); the hold is an AFE sample into `u_group2` against the partition's view |
| flat setup at SS, hold at FF, both modes | 0 or better, no budget miss | +64.18 ps, +0.79 ps, no budget miss (+36.33, +4.35); hold on AFE samples at FF +1 to +4 ps by copy, all 384 inputs |
| budget sets | first set scaled from release 1.1, revised once from the first assembly | first set: flat +48.80 / +9.32 ps, no miss (run 133); revised north inputs 552 ps, AFE 380 ps (plan, Revision from the first assembly) |
| SLVT share | at most 32% at each level and for the block | partition 14.9%, top 6.7%, block 14.6% (267,513 cells) |
| clock-tree flavours | the released flavours in each clock and role | pass at both levels (`make grade-clock-flavours`) |
| clock slew at TT | at most 60 ps | partition 40.4 ps, top 30.4 ps |
| static IR drop, partition | at most 1.0% | 0.766% (5.36 mV) (0.74%) |
| static IR drop, top | at most 2.0% | 1.42% (9.97 mV) (1.36%) |
| summed IR drop | at most 21 mV | 15.33 mV worst (VDD at `u_group3`; 14.68 mV) |
| power at the workload | estimate (memory models) | partition 55.12 mW (52.58), block 239.48 mW (228.98) |
| routing, DRC, LVS, equivalence, both levels | clean | partition clean; top 0 router markers, DRC, LVS and equivalence pass |
| mutants, own benches | 85% of 30, 70% of 20 | partition 100% and 100%; top 93.3% and 95%, survivors 17, 25 and 96, as in release 1.1, each with its proof or run (`make proof-capture-wire`, `grade-bench-leak15`, `make proof-leak-counter`) |
| bench and gate-level runs | all pass | partition 12 of 12 and 24 of 24; top 12 of 12 and 24 of 24; `test=leak15` passed (618.8 s) and the saturation run passed (10.0 s) on the grade's top |
| scan flush, 20 chains; four-state reset | all pass; no X | 20 of 20; reset check passes on the RTL and both sign-off netlists |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS lane_group_4g5 (run 134); SIGNOFF PASS canceller_4g5, 30 checks (run 134) |
| hand-off | views, SDCs that read alone, both budget sets | `make handoff-1.2`: 33 files, manifest with both verdicts PASS; stand-alone SDCs within 3.53 ps of flat timing, 0 faults (run 135) |
| release | `signoff run --release` at both levels | SIGNOFF PASS lane_group_4g5, 29 checks, nothing open (run 135, c2e51c3); SIGNOFF PASS canceller_4g5, 31 checks, nothing open, record 19 of 19 (run 135, c1265d8) |
| whole `make signoff` from a fresh clone, all three releases | every step passes, within 5 hours | 48 of 48 in 3 h 36 min: releases 1.0, 1.1 and 1.2 rebuilt to their signed-off DEFs, five SIGNOFF PASS, flat timing and summed drop of each, three hand-offs equal to the signed-off ones but for dates and comments (run 137, 097c4d6) |

## Status

**Release 1.2, the 4.5 GBd grade.** Both levels are signed off at 0.888 ns
against the grade's revised budget set (run 134), and both passed
`signoff run --release` (run 135: 29 and 31 checks, nothing open). The
grade's hand-off is written (`make handoff-1.2`). `make signoff` then
passed all 48 steps from a fresh clone in 3 hours 36 minutes (run 137,
097c4d6), rebuilding and signing off all three releases. Records:
`runs/133-grade-first-assembly.rst`, `runs/134-grade-revised.rst`,
`runs/135-grade-release.rst`, `runs/137-whole-signoff.rst`.

- **Constraints.** One set of files serves both grades: the link period and
  every budget that follows it come from `constraints/budgets.tcl` by level
  and grade (`SPEED_GRADE`). Releases 1.0 and 1.1 read the same commands as
  before, and their partition, top and ECO'd DEFs rebuilt to run 123's
  checksums with this flow.
- **Floorplans.** The grade takes the released partition core and top pitch
  as inputs, and copies every top pin from the released top (review G1).
- **Budgets.** The first set scaled release 1.1's shares inside the block to
  the period and kept the outside delays. The first assembly met flat
  timing with no miss (run 133), and the set was revised once so that the
  top keeps 20 ps on `scan_in` and the AFE ports.
- **Closure.** Only the partition's setup repair margin changed (25 ps),
  after its rebuild came out at +18.6 ps in the flow. No RTL change, and
  clock trees keep their released flavours (review G2).
- **Thin margin.** Hold at FF on the AFE samples is +0.1 ps at the top's
  sign-off and +0.79 ps flat (+1 to +4 ps by copy): the clock balance left
  the copies' lead at FF 4.6 to 6.4 ps short of its aim. The plan's cure,
  hold delay in the partition's sample path, was not applied in this pass.
- **Hand-off.** `make handoff-1.2` wrote both levels' views, both budget
  sets and a manifest of 33 files; the handed SDCs read alone with the
  handed views, with boundary slack within 3.53 ps of flat timing (run
  135).
- **Whole sign-off.** `make signoff` in its two-chain form passed 48 of 48
  steps in 12,963 s (run 137, 097c4d6, fresh clone, empty `build/`). It
  rebuilt the five layouts to the DEF checksums of their signed-off runs,
  and every sign-off figure, flat timing and summed drop equals its
  release's. The three hand-offs match the signed-off ones but for dates,
  comments and checksums of the new sign-off runs.

**Bench after release 1.1.** The testbench (`tb/` and the ECO's bench
patch) is held as it stands at e82624e, its last change, until the next speed grade is
released. This pass closed the bench items that releases 1.0 and 1.1 left
open (`runs/124-bench-items.rst`). The design, layouts, constraints and
sign-off configurations did not change.

- **Mutant survivors.** The sign-off's mutant figures count the bench's
  twelve runs only. Each survivor of the two draws now has a test or a
  proof, which runs in `make signoff` and CI with a case that must fail:
  - release 1.1's 25 and release 1.0's 25 (no leak at setting 15): run
    `test=leak15`, which reaches the first leak, 4,194,304 cycles after the
    link reset, on both releases' benches and fails on a copy with the
    fault (run 124 at e97154e, run 130 at e82624e);
  - release 1.1's 96 and release 1.0's 95 (bit 17 of the leak counter):
    proved by induction to leave the leak flag unchanged from a reset, and
    proved again by the equivalence checker (`make proof-leak-counter`,
    `make equivalence-leak-counter`, run 124 at e743f42);
  - release 1.1's 17 and release 1.0's 16 (reset value of
    `u_group1.capture_wire`): a bounded proof, 36 link edges deep, that no
    capture-buffer write or output differs when link resets keep the
    16-cycle and 4-fabric-cycle minimum and the capture controls come from
    the configuration copy. Without either rule it finds a difference
    (`make proof-capture-wire`, run 130 at 1573ffe);
  - release 1.0's 108 and 110 stay argued in `runs/120-release.rst`, with
    no test or proof.
- **Mutant 22 of release 1.0's draw** survived run 125: it had been caught
  only through random register start values, which the new run's variables
  changed. The silent run now checks the training sources' restart from all
  ones (run 126 caught it).
- **Review finding E7.** The ECO bench's `ahb` run checks each group's
  acquisition count exactly, the clearing read and the counts of errors
  injected after lock (run 129, e82624e).
- **Saturation run's build.** The step took 4,346 s in run 123, 4,214 s of
  it in the compiler on one 119 MB file at the default -Os, and 10.5 s in
  simulation. The bench now
  builds as the sign-off's own build does, long files unoptimised and the
  rest at -O1. Started together beside CI, the ECO bench built in 6 min 17 s
  and the sign-off's own build of it in 6 min 52 s (run 130).
- **CI.** 5,640 s before this pass (the last landing, at 047f625). In a
  fresh clone with an empty HOME, CI passed all 32 steps in 2,076 s at
  1573ffe (run 131), with the saturation step at 424 s. Its three long
  runs of `test=leak15` passed, but their logs were written over by the
  steps that wait for them, which 90749dc corrects. At 90749dc CI passed
  all 32 steps in 2,019 s (run 132), with `test=leak15` passing on both
  benches (1,070 s and 762 s of simulation) and failing on the faulty copy.
- **Open.** The ECO bench's `ahb` run fails at seed 1, which the sign-off
  does not run: a training restart on a clean channel gives two real bit
  errors that the count reference does not allow for, and a reference that
  allows for them would reach inside the design, which the sign-off's bench
  rules forbid. The bounded proof of 17 has no unbounded counterpart (PDR
  did not finish in 60 minutes).

**Release 1.1.** The specification of the counts came first and went
through an independent review (design review E1 to E9), whose fabric-reset
finding changed the RTL: the read kind and pair select are held in
registers that the fabric reset does not clear. The ECO stage patches the
released top in about 4 minutes.

- **Sign-off, run 121.** `SIGNOFF PASS canceller_eco1` (30 checks), on the
  second whole run. The first was killed by the out-of-memory killer while
  CI ran beside it (`runs/121-eco1.rst`).
- **Release run, run 122.** `signoff run --release` of the ECO'd top
  passed: 31 checks, nothing open, and the record check equal to run 121's
  rows. The three surviving mutants are release 1.0's logic, and are argued
  as before; every drawn mutant of the ECO's logic was caught.
- **Whole sign-off, run 123.** `make signoff` passed all 25 steps from a
  fresh clone. The partition's and the top's DEF, the patched netlist and
  the ECO'd DEF have the same checksums as runs 119 and 121. The GDS files
  differ only in the dates of their records, and the SPEF files only in
  their `*DATE` lines.
- **Hand-off.** `make handoff-1.1` compares the partition's files with
  release 1.0's hand-off when it writes the manifest, and names each as the
  same. The comparison allows a SPEF's `*DATE` line alone, and its cases
  run in CI (`make handoff-same-cases`). Against run 119's hand-off,
  release 1.1's partition GDS, LEF, Liberty and netlist are byte for byte
  the same. Its SPEF is the same but for that line, because the partition's
  sign-off was run again on the same layout in run 121.
- **CI.** CI passed in a fresh clone with an empty HOME at 9bba946, the
  landing of the last pass (5,381 s). It covers the ECO's functional items,
  its reset check and the saturation run. The saturation run's bench build
  alone took 72 minutes in run 123.
- **Open at release.** Review finding E7, the three mutant survivors and
  the saturation run's build time were closed after the release (above).

**Release 1.0.**

The pass before release 1.0 closed both levels against the revised budget set.

- **Top, runs 118 and 119.** The AFE sample ports take an SLVT port buffer
  placed straight above each port, with no hold buffer on either of its
  nets: the hold repair ahead of the clock balance had added buffers that
  the balanced top did not need, and the samples took 72 to 115 ps against
  the top's 40 ps share. The clock balance now also trims the four branches
  to the partition pins, since the routes had left the west pair 9 ps late.
  In shift mode the top's ports that a partition drives keep 3,700 ps
  outside, so that the top's route behind the partitions' 4,000 ps has a
  share. The partition set did not change.
- **Whole sign-off, run 119.** `make signoff` passed every step from a fresh
  checkout. Flat timing on the sign-off parasitics meets with no budget
  miss, but with little to spare at `u_group2`: hold +2.73 ps on its AFE
  samples, and 1.6 ps of the top's share on its AFE outputs at SS. With
  sign-off's extraction the east pair of partition pins comes about 6 ps
  after the west pair, which the flow's extraction did not show.
- **First assembly.** The corrected report on a rebuild of run 110 shows
  every revised figure standing (plan, Budget check in flat timing).
- **Hand-off.** `make handoff` writes both levels' views from the databases
  and parasitics that the sign-off runs judged, both budget sets and a
  manifest (`doc/integration.rst`, Rebuilding the views).
- **Release 1.0, run 120.** `signoff run --release` passed at both levels
  on run 119's layouts: `SIGNOFF PASS lane_group` (29 checks) and
  `SIGNOFF PASS canceller` (30), with nothing open and only the design's own
  bench counted.
- **Tests.** The design's own bench catches every partition mutant. The
  top's five survivors are argued in `runs/120-release.rst`: two change no
  output, two need reset timing outside the rules, one needs 4.2 million
  cycles.

The SDC sets no limit on clock slew (sign-off's own 60 ps bar applies), so
the project has no clock-slew script of its own.

**RTL freeze.** The RTL (`rtl/`, with the models under `sim/`) is frozen as
of commit af394ec, its last change. Every later RTL change needs a reason
from a report, a review or a failing test, written in its commit message.
None was needed in this pass.

`DENSE_TAPS` is 3, the lowest accepted value. The partition synthesizes to
56,101 cells at 3 and 68,486 at 4 with the frozen RTL, and the first
estimate of 29,000 was low (plan, Size and power by unit).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's functional items (`lock`, `design`, `bench`,
`coverage`, `mutants`) on both levels, the bit-true cross-check of the
partition against the reference model, the partition flow through global
placement with its equivalence proof and floorplan checks, the early
sign-off of both levels, the top's placement with its floorplan and scan
checks, and the four-state reset check, each with its fault cases. For the
ECO'd top it adds the same functional items, the reset check, the
saturation run and the hand-off comparison's cases. The bench's long runs
and the mutant proofs follow: `test=leak15` on both benches and on the
faulty copy, the leak counter's proof and equivalence check, and the
capture-wire proofs and bus check, each with its negative case. For the
4.5 GBd grade it runs `lock`, `design` and `bench` of both grade levels, the
grade partition's flow through global placement with its floorplan check
and fault cases, and the early sign-off of both grade levels. The grade
shares its RTL and bench with releases 1.0 (partition) and 1.1 (top), the
bench at 0.888 ns, so coverage and mutants run once, on the releases. Its
last line counts the steps that passed and failed. A clean run in a fresh
clone with an empty HOME passed all 32 steps in 2,019 s at 90749dc (run
132), all 40 with the grade in 2,168 s at 37b0618 (run 136), and all 40
in 2,068 s at a41fed0 (run 138).

The whole sign-off, from a clean checkout:

    make signoff

It runs two chains side by side: releases 1.0 and 1.1, and release 1.2,
the 4.5 GBd grade (`make GRADE=4g5 ...`). The two partition sign-offs may
overlap (4 threads each, `SIGNOFF_JOBS`); a top's sign-off runs alone among
sign-offs, for memory, at 8 threads (`SIGNOFF_TOP_JOBS`). The grade's top
waits for the released top (its pins) and for the ECO's layout (its frozen
start), which is built beside the released top's sign-off. Each chain builds the
partition to GDS with its views, signs it off, builds the top
on those views, signs it off, and then runs the project's own checks:
floorplan and scan targets of both levels, the scan flush through all 20
chains of the assembled netlist, the four-state reset check on the RTL and
on both final netlists, the flat timing of both levels with boundary slack
per copy and interface (which fails on any budget miss, with its fault
case), and the summed IR drop. It ends with `make handoff`. Since this
pass it also runs `test=leak15` on both benches and the proofs for the
top's mutant survivors. `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv`. It
took 2 hours 29 minutes in run 119 (partition flow 7 minutes, its sign-off
49, the top's sign-off 79, the checks and the hand-off 8), on a machine
shared with other runs, and 3 hours 50 minutes for both releases in run
123. The two-chain form with the grade took 3 hours 36 minutes for all 48
steps in run 137: the two partitions' flows and sign-offs side by side (42
and 40 minutes), then the three top sign-offs one after another (43, 52 and
49 minutes), with every check and hand-off beside them.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make place`, `make final` | partition synthesis, placement, routed DEF and GDS |
| `make lane_group-views` | partition LEF, one Liberty view per corner, insertion delay |
| `make canceller-place`, `make canceller-final` | top through placement, and to GDS |
| `make canceller-picture` | the picture above |
| `make check-floorplan`, `make check-top-floorplan` | floorplan and scan targets of each level |
| `make scan-flush` | the scan flush of the assembled final netlists |
| `make reset-xcheck`, `make reset-xcheck-gates` | the four-state reset check on the RTL and on the synthesized netlists |
| `make flat-timing` | flat timing of both levels from their sign-off runs |
| `make summed-drop` | partition drop plus top drop at each copy, against 3% |
| `make handoff` | the views for chip integration from the signed-off runs, with a manifest |
| `make handoff-1.0`, `make handoff-1.1` | the hand-off of release 1.0 from its own databases, and of release 1.1 with the ECO'd top |
| `make handoff-partition-same` | the partition's GDS, LEF, Liberty, netlist and SPEF compared between the two releases' manifests |
| `make handoff-same-cases` | that comparison on small made-up hand-offs: a SPEF changed in its date alone passes, a changed parasitic, GDS or missing file fails |
| `make handoff-sdc-check` | the handed SDCs read with the handed views only, boundary slack against flat timing |
| `make eco1` | release 1.1's ECO: patched sources, their synthesis, the logic patch and the ECO stage on the released top, to GDS |
| `make eco1-bench-saturation` | the ECO bench's saturation run, which the sign-off's twelve runs leave out |
| `make bench-leak15`, `make eco1-bench-leak15` | run `test=leak15` (the first leak at setting 15) on release 1.0's and the ECO's bench |
| `make bench-leak15-fault` | the same run on a copy with mutant 25's fault, which must fail on group 2 alone |
| `make proof-leak-counter`, `make equivalence-leak-counter` | the leak counter's bit 17 mutant proved to leave the leak flag unchanged; `-negative` targets on bit 0 |
| `make proof-capture-wire`, `-negative`, `-clocks`, `make capture-wire-bus` | the bounded proof for the capture-wire reset value, its cases without each rule, the timed clocks, and the bus bench |
| `make GRADE=4g5 final`, `make GRADE=4g5 canceller-final` | the 4.5 GBd grade's partition and top, into `build/lane_group_4g5` and `build/canceller_4g5` |
| `make grade-floorplan`, `make grade-top-floorplan` | floorplan targets of the grade, the partition's core held to the released 2,055 x 621 |
| `make grade-clock-flavours` | clock-tree cells of both grade levels by clock, role and flavour, against release 1.1's |
| `make grade-interface-timing` | placed timing of both grade levels by interface and path group |
| `make grade-flat-timing`, `make grade-summed-drop`, `make grade-scan-flush`, `make grade-reset-xcheck` | the released checks on the grade's layouts and sign-off runs |
| `make grade-bench-leak15`, `make grade-bench-saturation` | the two long bench runs at 0.888 ns on the grade's top |
| `make handoff-1.2` | the grade's hand-off, with both of its budget sets |
| `make -f tb/bench.mk bench` | the top-level testbench in Verilator |
| `make -f tests/xcheck/xcheck.mk xcheck` | partition against the reference model |

Build products go to `build/`, which a developer links to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, place and route, simulation and
equivalence run on the tools named in `tools/README.rst`, which holds every
command and option that is particular to them. sby with Yices proves the
mutant cases. OpenROAD, Verilator, Python 3
with NumPy and KLayout do the rest.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, budgets, size and power), the interface specification, the design review and the integration notes |
| `rtl/` | SystemVerilog, one module per file: `lane_group/`, `top/`, `common/` wrappers |
| `eco/` | release 1.1's RTL and bench patches, applied by make to a copy of `rtl/` and `tb/` |
| `sim/` | the project's simulation models of the two memories and the clock-gate cell |
| `model/` | the bit-true reference model and the case generator |
| `tb/` | the top-level testbench `canceller_tb` |
| `tests/` | cross-check cases and testbench, scan flush, four-state reset, CI steps, floorplan faults of both levels |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, for each level, and the make includes of the project's checks |
| `scripts/` | the project's own checks (floorplan of both levels, flat timing, summed drop, SLVT share) and `signoff_all.sh` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and report excerpts |
| `tools/` | the tool layer: make include, synthesis script, log excerpts |
