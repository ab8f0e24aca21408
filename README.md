# Gladstone-EC

Gladstone-EC is the receive echo and near-end crosstalk (NEXT) canceller of a
simultaneous-bidirectional chiplet link module. It subtracts a replica of our
own transmitter's echo and of the neighbouring wires' NEXT from the 6-bit AFE
samples of 16 wires, then slices and decodes the far-end ENRZ codewords: 48
bits per link clock in each direction, 51 Gb/s at 4.25 GBd and 54 Gb/s at
4.5 GBd. The replica taps adapt by sign-sign LMS. The design is built in
ASAP7 as one hardened partition, `lane_group`, placed four times along the
south edge, and the top level `canceller` with the AHB-Lite target, the
encoder, the training PRBS, the deskew and a capture buffer.

**Release 1.6** is the current release. It mends a fault of releases 1.0
to 1.5: while the adapter repeated one word, a zero error pushed every tap
of a wire one way, and the tap combinations that the word hides grew until
valid words went wrong once the words changed. A zero error now moves no
tap, the replica's coefficients are rounded, and the leak resets to every
32 cycles. Both levels are laid out anew at both speed grades: the
4.25 GBd levels `signoff/lane_group.toml` and `signoff/canceller.toml`
(link clock 0.941 ns) and the 4.5 GBd levels `signoff/lane_group_4g5.toml`
and `signoff/canceller_4g5.toml` (0.888 ns). Ports, pins, outline, bump map
and registers are release 1.5's but for the reset value and the meaning of
the leak field.

![routed top level, release 1.6 at 4.25 GBd](doc/images/canceller_routed.png)

The routed top at 4.25 GBd (run 150): four `lane_group` partitions along
the south edge, the process-monitor keep-out north of the channel between
`u_group0` and `u_group1`, and the top's logic and capture memories in the
north band. The pictures of the 4.5 GBd top and of both partitions are in
`doc/images/`.

## Releases

| release | commit | what it is | faults it carries |
|---|---|---|---|
| 1.0 | 336ff88 | both levels at 4.25 GBd | the five that 1.3 repairs, the three that 1.4 repairs, the one that 1.5 mends and the one that 1.6 mends |
| 1.1 | 034c18c | 1.0 with the error counts, an ECO on 1.0's routed top | the same |
| 1.2 | c1265d8 | 1.1's function at 4.5 GBd, both levels rebuilt | the same |
| 1.3 | 7730c31 | the five repairs, both grades laid out anew; SIGNOFF PASS at every level in run 140, not signed off (utilization miss) | the three that 1.4 repairs, the one that 1.5 mends and the one that 1.6 mends |
| 1.4 | 5c2702b | the three repairs, the top laid out anew at both grades; SIGNOFF PASS at every level in run 143, not signed off (utilization miss) | the one that 1.5 mends and the one that 1.6 mends |
| 1.5 | 8e892fb | coefficients in 32nds of an LSB and reset step 3, both levels laid out anew at both grades; SIGNOFF PASS at every level in run 146, not signed off (utilization miss) | the one that 1.6 mends |
| 1.6 | d3f685d | a zero error moves no tap, rounded coefficients and the leak every 32 cycles, both levels laid out anew at both grades; SIGNOFF PASS at every level in run 150, not signed off (utilization and flat-timing budget misses) | none of these ten |

Releases 1.0 to 1.2 build at commit 716aafb (`make signoff` there rebuilt
all three to their signed-off DEFs in run 137). Release 1.1's ECO scripts
and patches (`flow/eco1/`, `eco/eco1/`, `scripts/eco/`,
`designs/canceller_eco1.json`, `signoff/canceller_eco1.toml` with its
frozen list) stay in the tree, outside the build and CI, and run at that
commit. Their patches are now part of `rtl/` and `tb/`.

The five repairs, each with the test that failed before it (design review
D1 to D5, `runs/140-five-repairs.rst`):

| fault | repair | test that failed before |
|---|---|---|
| decision errors on a clean channel: whole-LSB coefficients | three fraction bits of each accumulator reach the replica, and the sum is rounded | cross-check case `clean_channel` at DENSE_TAPS 3 to 6 against the far end, `make -f tests/xcheck/xcheck.mk clean-channel-model`, bench `test=cleanchannel` |
| a non-codeword on every wire in the cycle after training and after a link reset | the codeword of data 000 in every cycle without a word or training, and as the reset value of every symbol register | bench check of every run that `afe_tx_symbol` carries codewords, bench `test=idlecodeword`, the cross-check's codeword check |
| trained set before the deskew has set this training's delays | LINK_STATUS.aligned; trained needs it, and firmware waits for it | bench `test=retrain`, `test=earlyclear` |
| the first AHB transfer after a fabric reset answered OKAY and not performed | the address-phase registers take a transfer at the two edges that the synchronized reset holds | bench `test=fabricrelease` |
| no hold derate on the window memories | `-early 1.10 -cell_check` in both partition SDCs | the partition's CI flow check, `make ci-flow-negative` |

The three repairs of release 1.4, each with the test that failed before it
(design review V2 to V4, `runs/143-three-repairs.rst`):

| fault | repair | test that failed before |
|---|---|---|
| wrong valid words on a clean channel while the adapter repeats a word: at the reset step of 4 the replica swings across the slicer thresholds | the step resets to 2; the interface specification gives the largest step by DENSE_TAPS and reference level (release 1.5 replaces both) | bench `test=repeatedwords`, cross-check case `repeated_words` at DENSE_TAPS 3 and 6, `make -f tests/xcheck/xcheck.mk repeated-words-model` at step 4 |
| after a fabric reset alone, words marked valid over the reset file's configuration | the first configuration copy that lands after a fabric reset begins clears trained and aligned | bench `test=fabricreset` |
| a die whose far end ends its training first stays untrained | aligned stands from this training's delays until the next training, and trained takes it at the fall of train_en | bench `test=farstopsfirst` |

The mend of release 1.5 (design review V5, `runs/146-coefficient-scale.rst`):

| fault | mend | test that failed before |
|---|---|---|
| wrong valid words on a clean channel with words that put level 3 on both neighbour wires of a group (such as 0x0000_0000_06DB): at release 1.4's reset step with DENSE_TAPS 6 and at entries of its step table, and at DENSE_TAPS 6 and `ref_level` 4 at every step | coefficients in 32nds of an LSB from the same accumulator bits, so each step moves the replica a quarter as far; the step resets to 3; the step table gives a step for every `ref_level` from 2 to 10 at DENSE_TAPS 3 to 6 | `make -f tests/xcheck/xcheck.mk repeated-words-model` (5 wrong on release 1.4's model), cross-check case `repeated_table` (1 wrong far-end word on release 1.4 at its entry, `make -f tests/xcheck/xcheck.mk repeated-words-previous-negative`), bench `test=repeatedtable` (wrong valid words on release 1.4's RTL at its entry, seeds 30 to 32) |

The mend of release 1.6 (design review V10 to V15, `runs/150-zero-error.rst`):

| fault | mend | test that failed before |
|---|---|---|
| wrong valid words on a clean channel after runs of one word: with both floating windows on at any delay (runs of 40 to 4,000 cycles), and with them off after runs of 1,000 to 4,000 cycles, at the reset configuration and at table entries down to step 0 | a zero error gives no update; the leak interval is 2^(cfg_leak + 3) cycles and resets to 2 (every 32 cycles); the replica's coefficients are rounded | bench `test=longruns` (seed 29: wrong valid words on release 1.5, 13 of 120 seeds failed there), cross-check case `long_runs` (`make -f tests/xcheck/xcheck.mk long-runs-previous-negative` on release 1.5), `make -f tests/xcheck/xcheck.mk repeated-words-model` with runs of 1,000 to 4,000 cycles (42,591 wrong codewords on release 1.5's model) |

## Results

Each figure names the run in `runs/` that made it and its commit. Figures
that rest on the memories' typical-only timing views are estimates. Every
figure below is from run 150 (`make signoff` from a fresh clone at d3f685d,
`runs/150-zero-error.rst`) unless a cell names another run.

| target | limit or plan | 4.25 GBd (0.941 ns) | 4.5 GBd (0.888 ns) |
|---|---|---|---|
| throughput | 48 bits per link clock each way | 48.000 and 48.000 | 48.000 and 48.000 |
| sample to `adapter_rx_data`, error to coefficient | at most 9 and 6 cycles | 9 from the `afe_rx_sample` pins before deskew, 8 from the sample port register as the bench measures it (7 and 6 to `rx_data`); 2 (whole loop 8) | same |
| clean channel, unit level and `ref_level` 4, random words | no decision error that the samples alone do not give | 0 wrong of 30,000 words (partition, DENSE_TAPS 3 to 6) and of 30,991 (top); model check passes with leak settings 0, 1, 2, 6 and 15 | same RTL |
| clean channel, repeated words, at the reset configuration and at every entry of the step table | no decision error that the samples alone do not give, whatever words the adapter sends and however long it repeats one | top: 0 wrong of 23,834 valid words at the reset configuration (`test=repeatedwords +seed=26`), of 265,665 over the nine entries of the DENSE_TAPS 3 row (`test=repeatedtable +seed=30`) and of 23,773 in six runs of 1,000 to 4,000 cycles with both windows on (`test=longruns +seed=29`; 120 of 120 seeds passed by hand); partition: 0 wrong of 12,000, 38,000 and 21,760 far-end words at DENSE_TAPS 3 to 6 (cross-check cases `repeated_words`, `repeated_table` and `long_runs`); model: 0 wrong of 6,718,224 codewords at the reset configuration (`repeated-words-model`), and of 161 million over the 36 entries with runs of 1,000 to 4,000 cycles (`python3 -m model.repeated_words --verify` at 45c4fde) | same RTL |
| partition cells | 58,000 (locked, twice the estimate) | 68,731 synthesized, 76,637 placed | 68,665 and 77,282 |
| partition outline | at most 19,300 um2 | 113.13 x 169.83 um, 19,213 um2 | same |
| partition utilization at the floorplan | 52%, the check's band +/- 3 | **61.3%, missed** (`signoff/pending`); 65.3% routed | **61.3%, missed**; 65.5% routed |
| top outline, pins | at most 130,000 um2; release 1.1's pins | 509.706 x 254.610 um, 129,776 um2; pins as the frozen table | same; frozen pins, pin order and outline pass against the 4.25 GBd top |
| partition setup at SS, hold at FF | 0 or better | +39.2 ps, +11.9 ps | +51.0 ps, +9.7 ps |
| top setup at SS, hold at FF | 0 or better | +102.3 ps, +12.1 ps | +65.5 ps, +12.1 ps |
| flat setup at SS, hold at FF, both modes | 0 or better, no budget miss | +44.44 ps, +11.90 ps; **3 budget misses** at `afe_out` (0.5, 4.6 and 0.5 ps on the top's side, `signoff/pending`) | +53.64 ps, +12.06 ps, no budget miss |
| clock slew at TT | at most 60 ps | partition 40.9 ps, top 28.4 ps | 40.4 ps, 27.3 ps |
| SLVT share, flow | at most 32% | partition 10.5%, top 6.3% | 15.3%, 8.5% |
| static IR drop, partition | 0.8% (4.25), 1.0% (4.5) | 0.738% VDD (5.17 mV), 0.730% VSS (5.11 mV), at the upper memory | 0.767% VDD (5.37 mV), 0.759% VSS (5.31 mV) |
| static IR drop, top | 2.2% (4.25), 2.0% (4.5) | 1.538% VDD (10.8 mV), 1.528% VSS | 1.632% VDD (11.4 mV), 1.622% VSS |
| summed IR drop | at most 21 mV | 15.93 mV (VDD at `u_group3`) | 16.80 mV (VDD at `u_group3`) |
| power at the workload (estimate, memory models) | | partition 59.50 mW, block 256.30 mW | 63.16 mW, 271.83 mW |
| routing, DRC, LVS, equivalence | clean | 0 router markers, DRC and LVS pass at both levels | same |
| coverage, lines and branches | 90% | partition 100% and 100%, top 96.4% and 96.1% | partition 100% and 100%, top 96.4% and 96.1% |
| mutants | 26 of 30 and 14 of 20 | partition 96.7% and 95%, top 90% and 95% | partition 96.7% and 95%, top 90% and 95% |
| bench, gate-level runs | all pass | 12 of 12 and 24 of 24 at both levels; long runs (leak15, saturation, ten repair runs) pass | 12 of 12 and 24 of 24; leak15 and saturation pass |
| scan flush, four-state reset | 20 of 20; no X | pass; pass on the RTL and both final netlists | pass; pass |
| sign-off verdict | SIGNOFF PASS | `lane_group` PASS (28 checks), `canceller` PASS (29) | `lane_group_4g5` PASS (28), `canceller_4g5` PASS (30) |
| hand-off | views, SDCs, both budget sets | `make handoff`: manifest with both verdicts PASS | `make handoff-4g5`: manifest with both verdicts PASS |

The mutant survivors: 94 and 6 of the partition's draw (`make
mutant-row-pointer`; 6 keeps setting 15 from ever leaking, the fault on
which `make bench-leak15-fault` shows `test=leak15` failing); 16 and 96 of
both tops' draws, as in release 1.1 (`make proof-capture-wire`, `make
proof-leak-counter`). Three have no test of their own: 3 of the 4.5 GBd
top's draw (bit 2 of one product's magnitude stuck at 1 in one tree, an
eighth of an LSB), 23 of both tops' draws (group 0's first leak at setting
15 comes 128 cycles early, and `test=leak15` reads only group 1 near the
leak), and 24 of the 4.25 GBd top's (`all_locked` stuck at 1 at the
deskew, which the `silent` run caught in releases 1.4 and 1.5 but no
longer sees at its seed with release 1.6's LMS; `runs/150-zero-error.rst`).

## Status

**Release 1.6 is not signed off.** All four levels give SIGNOFF PASS on the
layouts that `make signoff` built from a fresh clone at d3f685d (run 150),
and 41 of its 42 steps passed. Two targets of the requirements are missed.
Flat timing meets at both grades (+44.44 / +11.90 ps and +53.64 / +12.06
ps), but at 4.25 GBd three copies miss their `afe_out` budget on the top's
side by 0.5, 4.6 and 0.5 ps, which stands in `signoff/pending`. The
partition fills 61.3% of its core at both grades at the floorplan against
52% within the floorplan check's band of 3, which stands in
`signoff/pending` and which the floorplan check reports as open. The
requirements call the design signed off only when one run passes at every
level and the project's own checks pass, so no release from 1.3 on is signed
off. `signoff run --release` was not run in this pass.

- **Mend.** The fault of releases 1.0 to 1.5 has tests that failed before
  the mend and pass now (table above; `runs/150-zero-error.rst`). The
  partition's RTL changed in its slicer, its taps and its leak timer, the
  top's in the reset value of the leak, and both levels are laid out anew
  at both grades with the released outline, pins and bumps.
- **Power grid.** The first whole sign-off of release 1.6 (run 149) put the
  4.25 GBd partition's drop at 0.906% against 0.8%. One more M5 pair west
  of the memories now feeds the rows beside them (run 150: 0.738%).
- **Step table.** The interface specification gives a step for every
  `ref_level` from 2 to 10 at DENSE_TAPS 3 to 6, with the leak at its reset
  setting of 2. The table is release 1.5's study; on release 1.6 every
  entry passes `--verify` with runs of 1,000 to 4,000 cycles and the
  windows at drawn delays (0 wrong in 161 million codewords), and at
  DENSE_TAPS 3 the bench holds every entry too. The study was not run
  again with the long runs.
- **Outline.** Both grades keep the released outline, pins and bumps. The
  fraction bits of release 1.3 and release 1.6's zero-error gating and
  coefficient rounding add about 13,000 cells inside a core that the
  die-area goal and the top's pins fix. Both partitions route clean.
- **Training of two dies.** Each die trains on its own, but a die can only
  reach `aligned` while the far die still sends its PRBS; a die that has
  not aligned when the far die ends its training must train again with
  it. The interface specification says so.
- **Open.** On a channel whose echo the AFE rounds in a way that follows
  the codeword's parity, the hidden common value of four own-wire taps
  runs to the end of the coefficient range with random words, in release
  1.5 as in 1.6, with or without the leak (design review, after V15); no
  run has shown a wrong decision from it. A leak every 32 cycles also
  pulls hidden echo taps toward zero while a word repeats, so the step
  table covers clean channels only. The reference model does not itself
  apply the rule that window rows not written since reset read as `00`
  after a second link reset. Top mutant survivors 3, 23 and 24 have no
  test of their own (Results).
- **CI.** CI was not run by hand on release 1.6; its steps ran one by one
  in the working tree (cross-check at DENSE_TAPS 3 to 6, the model's
  checks and their negative cases, the bench and its long runs, the leak
  counter proofs, the leak fault run) and the partition's early sign-off
  on run 150's placement. The model's repeated-word check now takes about
  150 s and its negative case about 170 s, against 154 and 91 s in run
  147, so CI runs longer than its 20-minute aim.

The RTL is frozen again at d3f685d: a later RTL change needs a reason from a
report, a review or a failing test.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's functional items (`lock`, `design`, `bench`,
`coverage`, `mutants`) on both 4.25 GBd levels and `lock`, `design` and
`bench` on both 4.5 GBd levels, whose RTL and bench are the same at
0.888 ns. It also runs the bit-true cross-check of the partition against
the reference model at DENSE_TAPS 3 to 6, the model's clean-channel and
repeated-word checks, the partition flow through global placement with its equivalence proof,
constraint and memory-derate checks and floorplan checks, the early
sign-off of every level, the top's placement with its floorplan and scan
checks, and the four-state reset check, each with its fault cases. The
bench's long runs (`make bench-long`: `test=leak15`, the saturation run and
the ten repair runs) and the mutant proofs follow, each with its negative
case. Its last line counts the steps that passed and failed.
A clean run in a fresh clone with an empty HOME passed all 43 steps in
1,566 s at 4f6cd42 (run 147).

The whole sign-off, from a clean checkout:

    make signoff

It runs two chains side by side, one for each speed grade. Each builds its
partition to GDS with its views, signs it off, builds the top on those
views, signs it off, and runs the project's own checks: floorplan and scan
targets of both levels, the scan flush through all 20 chains, the
four-state reset check on the RTL and on both final netlists, flat timing
of both levels with boundary slack per copy and interface (which fails on
any budget miss, with its fault case) and the summed IR drop. Each ends
with its hand-off (`make handoff`, `make handoff-4g5`). The 4.25 GBd chain
also runs the bench's long runs, the cross-check at DENSE_TAPS 4 to 6, the
model's clean-channel and repeated-word checks and the proofs for the
mutant survivors. The
partition sign-offs overlap at 4 threads each (`SIGNOFF_JOBS`); a top's
sign-off runs alone among sign-offs, for memory, at 8 threads
(`SIGNOFF_TOP_JOBS`), and the 4.5 GBd top's waits for the 4.25 GBd top's
layout, against which its pins are held. `SIGNOFF_RECORD=--record` writes
the figures to `runs/signoff.csv`. In run 150 it passed 41 of its 42
steps in 9,247 s, flat timing at 4.25 GBd failing on three budget misses:
the partition sign-offs side by side in 55 and 56 minutes, the 4.25 GBd
top's in 45 and the 4.5 GBd top's in 83.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make place`, `make final` | partition synthesis, placement, routed DEF and GDS |
| `make lane_group-views` | partition LEF, one Liberty view per corner, insertion delay |
| `make canceller-place`, `make canceller-final` | top through placement, and to GDS |
| `make GRADE=4g5 TARGET` | the same at 4.5 GBd, into `build/lane_group_4g5` and `build/canceller_4g5` |
| `make canceller-picture`, `make grade-pictures` | the layout pictures |
| `make check-floorplan`, `make check-top-floorplan` | floorplan and scan targets of each level; a miss listed in `signoff/pending` is reported as open |
| `make ci-flow`, `make ci-flow-negative` | the partition's flow checks on its global placement (constraints, macros, memory derates, supplies, SLVT), and the memory derate's fault case |
| `make scan-flush` | the scan flush of the assembled final netlists |
| `make reset-xcheck`, `make reset-xcheck-final` | the four-state reset check on the RTL and on the final netlists |
| `make flat-timing`, `make summed-drop` | flat timing of both levels from their sign-off runs, and partition plus top drop at each copy |
| `make grade-flat-timing`, `make grade-summed-drop`, `make grade-scan-flush`, `make grade-reset-xcheck` | the same on the 4.5 GBd layouts |
| `make grade-clock-flavours` | clock-tree cells of both 4.5 GBd levels by clock, role and flavour, against the 4.25 GBd layouts |
| `make handoff`, `make handoff-4g5` | the views for chip integration from the signed-off runs, with a manifest |
| `make handoff-sdc-check`, `make handoff-4g5-sdc-check` | the handed SDCs read with the handed views only, boundary slack against flat timing |
| `make bench-long` | `make bench-leak15`, `make bench-saturation` and `make bench-repairs`, one after another |
| `make bench-leak15-fault` | the leak run on a copy with mutant 25's fault, which must fail on group 2 alone |
| `make proof-leak-counter`, `make equivalence-leak-counter`, `make proof-capture-wire` | proofs for the top's mutant survivors, each with its `-negative` target |
| `make -f tb/bench.mk bench` | the top-level testbench in Verilator |
| `make -f tests/xcheck/xcheck.mk xcheck`, `xcheck-dense-taps`, `clean-channel-model`, `repeated-words-model` | partition against the reference model, at another DENSE_TAPS, and the model's clean-channel and repeated-word rules (`repeated-words-model-negative` runs the rule at step 6, where it must fail; `repeated-words-previous-negative` runs case `repeated_table` on release 1.4 and `long-runs-previous-negative` case `long_runs` on release 1.5, where each must fail) |

Build products go to `build/`, which a developer links to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, place and route, simulation and
equivalence run on the tools named in `tools/README.rst`, which holds every
command and option that is particular to them. sby with Yices proves the
mutant cases. OpenROAD, Verilator, Python 3 with NumPy and KLayout do the
rest.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, budgets, size and power), the interface specification, the design review and the integration notes |
| `rtl/` | SystemVerilog, one module per file: `lane_group/`, `top/`, `common/` wrappers |
| `eco/` | release 1.1's RTL and bench patches, now part of `rtl/` and `tb/`, kept for the ECO at 716aafb |
| `sim/` | the project's simulation models of the two memories and the clock-gate cell |
| `model/` | the bit-true reference model, the case generator and the model's checks |
| `tb/` | the top-level testbench `canceller_tb` and its long runs |
| `tests/` | cross-check cases and testbench, scan flush, four-state reset, mutant proofs, CI steps, floorplan faults of both levels |
| `constraints/` | SDC by level and mode, and the budget table of both grades |
| `flow/` | layout scripts, one per stage, for each level, the top's frozen pin table, and the make includes of the project's checks |
| `scripts/` | the project's own checks (floorplan of both levels, flat timing, summed drop, SLVT share), the pin table's generator and `signoff_all.sh` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and report excerpts |
| `tools/` | the tool layer: make include, synthesis script, log excerpts |
