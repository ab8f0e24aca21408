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

![routed top level](doc/images/canceller_routed.png)

The routed top (run 115): four `lane_group` partitions along the south edge,
the process-monitor keep-out north of the channel between `u_group0` and
`u_group1`, and the top's logic and capture memories in the north band.

The partition is signed off (`SIGNOFF PASS lane_group`, run 018). The top's
sign-off of this pass had not ended when this commit was made, and flat timing
still misses the revised budgets at the AFE inputs: see "Status".

## Results

Each figure names the run in `runs/` that made it and the commit of that run.
Figures that rest on the memories' typical-only timing views are estimates.

| target | limit | result | run, commit |
|---|---|---|---|
| receive throughput | 48 bits per link clock | 48.000 | bench `test=workload`, run 017, db8a9a4 |
| transmit throughput | 48 bits per link clock | 48.000 | same |
| sample to `rx_data` | at most 9 cycles | 6 in the partition, 8 to `adapter_rx_data` before deskew | bench `test=latency`, run 017, db8a9a4 |
| error sign to updated coefficient | at most 6 cycles | 2 (whole loop 8) | bench `test=latency`, run 017, db8a9a4 |
| partition cells | 58,000 planned, synthesis at most 87,000 | 56,099 synthesized at `DENSE_TAPS` = 3 | run 017, db8a9a4 |
| top's own cells | 11,000 estimated, 22,000 planned | 7,616 synthesized, 11,668 placed | run 115, 50d7e8e |
| partition outline | 1:1.5 at 52% | 113.13 x 169.83 um, 55.0% routed | run 017, db8a9a4 |
| top outline | about 2:1, channels at most 12 um | 509.706 x 254.610 um, channels 11.286 um | run 115, 50d7e8e |
| partition setup at SS, sign-off | 0 or better | +37.0 ps | run 018, 74d8bed |
| partition hold at FF, sign-off | 0 or better | +12.2 ps | run 018, 74d8bed |
| top setup at SS and hold at FF, sign-off | 0 or better | +115.5 ps, +11.5 ps (against the partition's views) | run 115, 50d7e8e |
| flat setup at SS, hold at FF, both modes | 0 or better | +45.3 ps, +5.7 ps on the flow's extraction; **12 budget misses** (AFE inputs, shift-mode outputs) | run 117, 74d8bed |
| clock slew at TT | at most 60 ps | partition 43.9 ps, top 23.1 ps | runs 017 and 115 |
| partition clock pins, spread | planned H-tree | 0.5 ps in the flow (282.6 to 283.1 ps), 2.9 ps flat (247.4 to 250.3 ps) | runs 115 and 116 |
| SLVT share | at most 32% of cells | partition 11.1%, top 3.8% | runs 017 and 115 |
| static IR drop, partition | at most 0.8% | passes (figure in the run's report) at 52.6 mW | run 018, 74d8bed |
| static IR drop, top | at most 2.2% | 2.10% (14.7 mV) at `u_group3`'s terminal, passes; M7 re-pitched since (about 1.35% in a rerun of the analysis on the old placement) | run 115, 50d7e8e; `--only ir` rerun at 0c9b141 |
| summed IR drop, partition and top | at most 3% (21 mV) | 19.8 mV worst (VDD, `u_group3`) | run 116, 50d7e8e |
| partition routing, DRC, LVS | clean | pass | run 017, db8a9a4 |
| top routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | run 115, 50d7e8e |
| mutants, partition | 85% of 30, 70% of 20 | own bench 96.7% of 30 (survivor: row pointer reset constant) | run 018, 74d8bed |
| mutants, top | 85% of 30, 70% of 20 | 28 of 30, control 17 of 20 | run 115, 50d7e8e |
| coverage | 90% of lines and branches | partition 100% and 100%, top 97.0% and 96.5% | runs 017 and 115 |
| gate-level runs | all pass | partition 24 of 24, top 24 of 24 | runs 017 and 115 |
| scan flush, 20 chains | all pass | 20 of 20 (2,202 to 2,203 flops a partition chain, 139 to 1,005 at the top) | run 116, 50d7e8e |
| four-state reset, RTL and synthesized | no X on control outputs or accumulators | pass, both starts | run 114, 28539d0 (RTL and synthesis unchanged since) |
| sign-off verdict | SIGNOFF PASS | partition: PASS (28 checks, run 018); top: run 117 not ended at this commit (run 115: OPEN on `ir`, which now passes) | runs 018 and 115 |

## Status

This pass worked to close both levels flat against the revised budget set.

- **Partition, run 018.** Rebuilt after the link reset's constraint change
  and signed off in a whole run with the record: `SIGNOFF PASS lane_group`,
  28 checks, setup +37.0 ps, hold +12.2 ps, 52.6 mW. The design's own bench
  now catches 96.7% of the mutants (29 of 30), over the release bar.
- **Flow against sign-off.** The router's extraction reached the timer only
  through a SPEF file, so the flow's final reports had timed without wires.
  They now agree with sign-off within about 1 ps (run 018), and the views
  take the flow's own extraction.
- **Top, run 117.** The top's own clock branch now uses the partition's LVT
  buffers, so the lead tracks at SS and FF, and a clock balance stage after
  routing sets it by threshold swaps on the extracted top (off by +3.8 ps at
  SS and -2.9 ps at FF). The measured correction of 20.1 ps is gone. The
  router's noise cures are off (1 repair buffer instead of 795), and M7 runs
  at 10.368 um so that every partition copy gets the same via stacks. The
  whole top sign-off of this layout was still running at the time of this
  commit, so the top has no verdict here. The last one (run 115) was OPEN on
  `ir` alone, which passes under the new 2.2% split (2.10%).
- **Flat timing.** The report was corrected (plan, Budget check in flat
  timing). On the flow's extraction of run 117 the whole design meets
  (setup +45.3 ps, hold +5.7 ps), but 12 budget items miss: the AFE inputs
  at every copy by 32 to 75 ps at SS, where the route stage's hold repair
  adds buffers that its estimate asks for and extraction doesn't, and in
  shift mode the AFE and scan outputs, where the revised set leaves the top
  no share. `make flat-timing` fails on them, so `make signoff` fails too.
- **Not done.** `signoff run --release` was not run: a release can't write
  the record, and two more whole runs did not fit this session. The
  four-state reset check on the final netlists passed in the helper's run of
  `make reset-xcheck-final` on run 017's layouts (232 s); in this pass's
  `make signoff` it runs after the top's sign-off.

The SDC sets no limit on clock slew (sign-off's own 60 ps bar applies), so
the project has no clock-slew script of its own.

**RTL freeze.** The RTL (`rtl/`, with the models under `sim/`) is frozen as
of commit af394ec, its last change, and the freeze is declared in the commit
that adds this paragraph. Every later RTL change needs a reason from a
report, a review or a failing test, written in its commit message. The runs
of this pass found none: the two open items of run 016 were a bench
expectation and coverage of elaboration-time functions.

`DENSE_TAPS` is 3: the first full-size syntheses gave 70,167 cells at four
dense taps and 57,616 at three, and the lower value comes nearest the
estimate of 29,000. The top's own logic synthesizes to about 8,000 cells
against an estimate of 11,000, because its units are small; nothing was
added to reach the estimate.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's functional items (`lock`, `design`, `bench`,
`coverage`, `mutants`) on both levels, the bit-true cross-check of the
partition against the reference model, the partition flow through global
placement with its equivalence proof and floorplan checks, the early
sign-off of both levels, the top's placement with its floorplan and scan
checks, and the four-state reset check, each with its fault cases. Its last
line counts the steps that passed and failed. A clean run in a fresh clone
with an empty HOME passed all 16 steps in 15 minutes at commit a997ffd.

The whole sign-off, from a clean checkout:

    make signoff

It builds the partition to GDS with its views, signs it off, builds the top
on those views, signs it off, and then runs the project's own checks:
floorplan and scan targets of both levels, the scan flush through all 20
chains of the assembled netlist, the four-state reset check, the flat timing
of both levels with boundary slack per copy and interface, and the summed IR
drop. `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv`. It
takes about two hours on this machine (partition flow 5 minutes, its
sign-off 55, the top's flow 5 and its sign-off 41 to 49, by runs 017,
113 and 115).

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
| `make -f tb/bench.mk bench` | the top-level testbench in Verilator |
| `make -f tests/xcheck/xcheck.mk xcheck` | partition against the reference model |

Build products go to `build/`, which a developer links to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. Synthesis, place and route, simulation and
equivalence run on the tools named in `tools/README.rst`, which holds every
command and option that is particular to them. OpenROAD, Verilator, Python 3
with NumPy and KLayout do the rest.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, budgets), the interface specification and the design review |
| `rtl/` | SystemVerilog, one module per file: `lane_group/`, `top/`, `common/` wrappers |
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
