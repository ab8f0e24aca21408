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

The partition is signed off (`SIGNOFF PASS lane_group`, run 017). The top
is **not signed off**: see "Status".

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
| partition setup at SS, sign-off | 0 or better | +30.4 ps | run 017, db8a9a4 |
| partition hold at FF, sign-off | 0 or better | +13.1 ps | run 017, db8a9a4 |
| top setup at SS and hold at FF, sign-off | 0 or better | +115.5 ps, +11.5 ps (against the partition's views) | run 115, 50d7e8e |
| flat setup at SS, hold at FF, both modes | 0 or better | +4.3 ps, +11.5 ps (-9.3 and -6.1 ps before the lead correction, run 114) | run 116, 50d7e8e |
| clock slew at TT | at most 60 ps | partition 43.9 ps, top 23.1 ps | runs 017 and 115 |
| partition clock pins, spread | planned H-tree | 0.5 ps in the flow (282.6 to 283.1 ps), 2.9 ps flat (247.4 to 250.3 ps) | runs 115 and 116 |
| SLVT share | at most 32% of cells | partition 11.1%, top 3.8% | runs 017 and 115 |
| static IR drop, partition | at most 1.0% | 0.74% (5.2 mV) at 52.2 mW | run 017, db8a9a4 |
| static IR drop, top | at most 2.0% | **2.10% (14.7 mV) at a partition's single supply terminal**, open as a tool item; top standard cells at most 3.6 mV | run 115, 50d7e8e |
| summed IR drop, partition and top | at most 3% (21 mV) | 19.8 mV worst (VDD, `u_group3`) | run 116, 50d7e8e |
| partition routing, DRC, LVS | clean | pass | run 017, db8a9a4 |
| top routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | run 115, 50d7e8e |
| mutants, partition | 85% of 30, 70% of 20 | 28 of 30, control 19 of 20 (80% and 90% by the top bench alone) | run 017, db8a9a4 |
| mutants, top | 85% of 30, 70% of 20 | 28 of 30, control 17 of 20 | run 115, 50d7e8e |
| coverage | 90% of lines and branches | partition 100% and 100%, top 97.0% and 96.5% | runs 017 and 115 |
| gate-level runs | all pass | partition 24 of 24, top 24 of 24 | runs 017 and 115 |
| scan flush, 20 chains | all pass | 20 of 20 (2,202 to 2,203 flops a partition chain, 139 to 1,005 at the top) | run 116, 50d7e8e |
| four-state reset, RTL and synthesized | no X on control outputs or accumulators | pass, both starts | run 114, 28539d0 (RTL and synthesis unchanged since) |
| sign-off verdict | SIGNOFF PASS | partition: PASS (27 checks); top: OPEN (28 pass, `ir` open) | runs 017 and 115 |

## Status

Both levels are placed, routed and streamed to GDS at full size, and both
have had a whole sign-off run in both modes. The partition passed all 27 of
its checks (run 017). The top's run (run 115) passed 28 checks, DRC, LVS,
timing against the partition's views and `levels` among them, and left one
open: its drop of 2.10% at the partitions' supply terminals, against a 2.0%
bar. The sign-off command draws each partition copy's whole current at one
terminal point, so the current converges there over the partition's own
straps, while no standard cell of the top sees more than 3.6 mV. The item
stands in `signoff/pending` as a tool item, and the project's summed-drop
script stands in for it: partition plus top stays within 3% at every copy
(19.8 of 21 mV at worst).

The project's flat timing of both levels meets in both modes at SS and FF
(run 116: setup +4.3 ps on the link reset's one-period bound, hold
+11.5 ps). It first failed by 9.3 ps of setup and 6.1 ps of hold (run 114),
because the top's tree led the partition pins by 29 ps too little: its
placement estimate of the lead ran 15.6 ps above sign-off's parasitics,
and the partition's registers sit 4.5 ps later behind a real clock driver
than in its views. The top's balance now aims 20.1 ps higher (runs 113 and
115 have the details). The flat report's column of pin arrivals against the
partition's budgets does not track slack yet (AFE inputs read 76 ps over
their budget in run 116 with at least +228.6 ps of slack), so the one budget
revision rests on run 110, and that column needs review.

The flat timing of the first assembly (run 110) was the basis of the one
budget revision (plan, Budget revision): AFE inputs 370 ps, north outputs
545 ps outside, the link reset 350 ps of its one-period bound and shift-mode
inputs 4,300 ps. The partition was then rebuilt and signed off against the
revised set, the top rebuilt on its views, and the flat timing repeated
(runs 112, 114 and 116). Run 112 showed that views timed with the flow's own
extraction put the partition's clock tree 87 ps early; the views now take
the partition's sign-off parasitics.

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
