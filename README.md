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

The routed top (run 108): four `lane_group` partitions along the south edge,
the process-monitor keep-out north of the channel between `u_group0` and
`u_group1`, and the top's logic and capture memories in the north band.

The design is **not signed off**. See "Results" for what has been run.

## Results

Each figure names the run in `runs/` that made it and the commit of that run.
Figures that rest on the memories' typical-only timing views are estimates,
and the top's timing rests on the partition's timing views, not on flat
timing.

| target | limit | result | run, commit |
|---|---|---|---|
| receive throughput | 48 bits per link clock | 48.000 | bench `test=workload`, functional sign-off run of 6a7251f |
| transmit throughput | 48 bits per link clock | 48.000 | same |
| sample to `rx_data` | at most 9 cycles | 6 in the partition, 8 to `adapter_rx_data` before deskew | bench `test=latency`, 6a7251f |
| error sign to updated coefficient | at most 6 cycles | 2 (whole loop 8) | bench `test=latency`, 6a7251f |
| partition cells | 58,000 planned, synthesis at most 87,000 | 56,226 (55,650 logic) at `DENSE_TAPS` = 3 | run 009, af394ec |
| top's own cells | 11,000 estimated, 22,000 planned | 7,951 synthesized, 12,249 after layout | runs 101 and 108, b79560f |
| partition outline | 1:1.5 at 52% | 113.13 x 169.83 um, 51.5% at floorplan, 54.8% routed | runs 009 and 015, af394ec |
| top outline | about 2:1, channels at most 12 um | 509.706 x 254.610 um, channels 11.286 um | run 108, b79560f |
| placed setup at SS | -47 ps or better | partition +18.9 ps, top +86.1 ps | runs 010 and 108 |
| partition setup at SS, sign-off | 0 or better | +35.2 ps | run 015, af394ec |
| partition hold at FF, sign-off | 0 or better | +10.9 ps | run 015, af394ec |
| top setup and hold, sign-off `slack` | 0 or better | +129.5 ps, +3.0 ps (against partition views) | run 108, b79560f |
| clock slew at TT | at most 60 ps | partition 40.9 ps, top 27.2 ps | runs 015 and 108 |
| SLVT share | at most 32% of cells | partition 9.5%, top 3.4% | runs 015 and 108 |
| static IR drop, partition | at most 1.0% | 0.74% at 51.5 mW | run 015, af394ec |
| static IR drop, top | at most 2.0% | not run by sign-off; the flow's own estimate is 0.83% at 25 mW a partition, below the 51.5 mW measured | run 108 |
| partition routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | run 015, af394ec |
| mutants, partition | 85% of 30, 70% of 20 | 28 of 30, control 15 of 20 | functional run of 398ae6b (run 201) |
| mutants, top | 85% of 30, 70% of 20 | 28 of 30, control 17 of 20 | functional run of 2a21444 (run 202) |
| coverage, partition | 90% of lines and branches | lines 91.7%, branches 89.5% | run 016 |
| sign-off verdict | SIGNOFF PASS | partition: 25 checks pass, coverage and gatesim open, record written; top: no whole run yet | run 016, 724e405 |

## Status

Both levels are placed, routed and streamed to GDS at full size. The
partition's whole sign-off run (run 016) passes 25 checks, among them every
layout, timing, DRC, LVS, equivalence, mutant, power and drop check. Branch
coverage (89.5%) and one of 24 gate-level runs fail; both stand in
`signoff/pending`.
The top has passed sign-off's `slack`, `electrical`, `clocks` and `routing`
items against the partition's views, but no whole run yet, and the flat
timing across both levels, the budget revision, the scan flush and
four-state reset scripts, the summed IR drop and RTL freeze are still to
come.

`DENSE_TAPS` is 3: the first full-size syntheses gave 70,167 cells at four
dense taps and 57,616 at three, and the lower value comes nearest the
estimate of 29,000. The top's own logic synthesizes to 7,951 cells against
an estimate of 11,000, because its units (register file, crossings,
encoder, PRBS, deskew, capture control) are small; nothing was added to
reach the estimate.

A clean CI run took 14 minutes (836 s) on this machine, mostly the two
mutant checks, which run side by side.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's functional items (`lock`, `design`, `bench`,
`mutants`) on both levels, the bit-true cross-check of the partition against
the reference model, the partition flow through global placement with its
equivalence proof and floorplan checks, and the early sign-off of both levels.
Its last line counts the steps that passed and failed.

Other targets:

| target | what it does |
|---|---|
| `make synth` | partition synthesis |
| `make place` | partition through detailed placement |
| `make final` | partition to routed DEF and GDS |
| `make lane_group-views` | partition LEF and one Liberty view per corner |
| `make canceller-place`, `make canceller-final` | top through placement, and to GDS |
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
| `tests/` | cross-check cases and testbench, CI steps, floorplan faults |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, for each level |
| `scripts/` | the project's own checks (floorplan, SLVT share) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer: make include, synthesis script, log excerpts |
