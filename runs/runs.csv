run,level,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,cell area (um2),SLVT share,record,note
001,lane_group,synthesis,-25 (estimate),,,,,10279,12.0%,001-first-synthesis.rst,"71,443 cells, 9,972 flops"
002,lane_group,synthesis,+1 (estimate),,,,,10183,9.1%,002-outline.rst,"70,249 cells, 9,972 flops; sets the outline"
003,lane_group,detailed placement,-98.8,-2014.6,+2.9,not routed,not routed,11625,12.3%,003-first-placement.rst,no setup repair
004,lane_group,detailed placement,-29.3,-945.6,+2.9,not routed,not routed,11651,11.0%,004-placement-repair.rst,setup repair; scan_en at 565 ps
005,lane_group,detailed placement,+11.0,0.0,+3.0,not routed,not routed,11589,11.2%,004-placement-repair.rst,scan_en at 0 ps in the flow
006,lane_group,detailed placement,+41.2,0.0,+1.6,not routed,not routed,11501,11.5%,,"later RTL: 68,451 cells, 10,110 flops; from a clean build"
007,lane_group,detailed placement,+28.3,0.0,-2.6,not routed,not routed,11339,9.4%,,"later RTL: 66,907 cells, 10,110 flops; hold miss on a chain hop, ideal clock"
008,lane_group,detailed placement,+31.4,0.0,-2.4,not routed,not routed,11460,9.7%,,"later RTL: 68,165 cells, 10,121 flops; hold misses on chain hops, ideal clock"
009,lane_group,synthesis,-81 (estimate),,,,,8396,7.7%,009-three-dense-taps.rst,"DENSE_TAPS = 3: 56,228 cells, 8,811 flops; sets the outline"
010,lane_group,detailed placement,+18.9,0.0,+1.1,not routed,not routed,9532,8.5%,009-three-dense-taps.rst,"outline 113.130 x 169.830 um, 54.2% placed; ideal clock"
011,lane_group,global route,+17.2,0.0,+15.1,0,not routed,9686,10.4%,011-memory-pins.rst,detailed route stopped: memory pins off the M4 tracks
012,lane_group,detailed route,,,,0,477,9622,10.0%,011-memory-pins.rst,all markers at the memory pin edge
013,lane_group,final,+37.6,0.0,+12.3,0,0,,9.7%,013-port-buffers.rst,"sign-off slack and hold; 177 ports without a buffer"
014,lane_group,final,+39.4,0.0,+10.7,0,0,9624,8.3%,014-first-signoff.rst,"port buffers; whole sign-off: clock slew 98 ps, tie net on scan_out[0], bench config"
101,canceller,detailed placement,+23.4,0.0,+49.2,not routed,not routed,1676,2.1%,101-top-placement.rst,"against the partition's placement views; 9,912 cells; top chains stitched, AFE ports buffered"
102,canceller,clock tree,-1254.8,-350678.5,-1246.6,not routed,not routed,,,102-top-clock-pin-load.rst,partition link_clk pin at 3.6 pF in the placement view; 2896 hold buffers
103,canceller,clock tree,+20.8,0.0,+20.2,not routed,not routed,,,102-top-clock-pin-load.rst,"view copy with a root buffer's pin load; pin spread 0.5 ps"
104,canceller,detailed route,,,,0,12,,,103-top-route-pins.rst,north adapter pins on the M5 supply straps
105,canceller,detailed route,+34.5,0.0,+9.0,0,0,2179,4.9%,103-top-route-pins.rst,"placement views; 15,352 cells"
106,canceller,detailed route,+63.7,0.0,+26.9,0,0,1892,3.5%,104-top-routed-views.rst,"partition's routed views, 113.13 x 169.83 um; 12,708 cells; sign-off hold at FF -6.9 ps"
107,canceller,final,+90.0,0.0,+3.1,0,0,1899,1.9%,104-top-routed-views.rst,"hold repair at SS and FF; 12,684 cells; sign-off slack, electrical, clocks and routing passed"
015,lane_group,final,+35.2,0.0,+10.9,1 (M2 edge),0,9626,9.5%,014-first-signoff.rst,"memory clock buffers, tie net renamed; whole sign-off: layout and timing pass, fails coverage, mutants, gatesim, record"
108,canceller,final,+129.5,0.0,+3.0,0,0,1863,3.4%,104-top-routed-views.rst,"from a fresh synthesis; 12,249 cells; reset bound of one shift period in shift mode"
201,lane_group,functional,,,,,,,,201-mutants.rst,"lock, design, bench and mutants pass; 28 of 30 mutants with the cross-check as a second bench"
202,canceller,functional,,,,,,,,201-mutants.rst,"lock, design, bench and mutants pass; 28 of 30 mutants with test=taps"
016,lane_group,sign-off,+35.2,0.0,+10.9,0,0,9554,9.5%,014-first-signoff.rst,"whole run with --record: 25 checks pass; coverage (branches 89.5%) and gatesim (23 of 24) open"
017,lane_group,sign-off,+30.4,0.0,+13.1,0,0,9591,11.1%,017-revised-budgets.rst,"revised budgets, bench and coverage fixes; whole run with --record: SIGNOFF PASS, 27 checks"
109,canceller,sign-off,+129.5,0.0,+3.0,0,,1863,3.4%,109-top-first-signoff.rst,"first whole top run, stopped in drc: structure, crossings, lvs and ir failed"
110,both,flat timing,+6.7,0.0,+3.0,,,,,110-flat-timing.rst,"run 108 with run 016, flat with SPEF per copy; basis of the budget revision"
111,canceller,sign-off (stopped),+128.3 (flow),0.0,+9.7 (flow),0,,,3.1%,111-view-parasitics.rst,"on run 017's views; every sign-off item reached passed, stopped when flat timing failed"
112,both,flat timing,-78.7,,-29.0,,,,,111-view-parasitics.rst,"partition registers 85 ps behind the top's: views timed with the flow's extraction"
113,canceller,sign-off,+88.6,0.0,+11.4,0,0,1752,3.1%,113-top-signoff.rst,"views with the partition's sign-off parasitics; whole run with --record: 28 checks pass, ir open (tool row)"
114,both,flat timing,-9.3,,-6.0,,,,,113-top-signoff.rst,"partitions' registers 29 ps behind the top's; scan flush, reset, floorplan and summed drop pass"
115,canceller,sign-off,+115.5,0.0,+11.5,0,0,1715,3.8%,115-lead-correction.rst,"lead aim +20.1 ps from run 114; whole run with --record: 28 checks pass, ir open (tool row)"
116,both,flat timing,+4.3,0.0,+11.5,,,,,115-lead-correction.rst,"flat meets in both modes; scan flush, floorplan and summed drop pass"
018,lane_group,sign-off,+37.0,0.0,+12.2,0,0,9681,12.8%,018-own-extraction.rst,"reset bound from the port, flow timed on its own extraction read back; whole run with --record: SIGNOFF PASS, 28 checks"
117,canceller,flow and flat (flow extraction),+75.5 (flow),0.0,+5.8 (flow),0,0,1783,2.5%,117-clock-balance.rst,"LVT top tree, clock balance by threshold swaps, noise cures off, M7 at 10.368 um; flat +45.3/+5.7 ps, 12 budget misses"
118,canceller,flow and flat (flow extraction),+74.7 (flow),0.0,+5.7 (flow),0,0,1768,7.3%,118-afe-ports-copy-lead.rst,"SLVT AFE sample buffers under their pins without hold buffers, top shift outputs at 3,700 ps, per-copy lead balance; flat +45.3/+5.56 ps, 0 budget misses"
119,lane_group,sign-off,+37.0,0.0,+12.2,0,0,9681,12.8%,119-whole-signoff.rst,"make signoff from a fresh checkout with --record: SIGNOFF PASS, 28 checks"
119,canceller,sign-off,+95.8,0.0,+3.5,0,0,1658,7.4%,119-whole-signoff.rst,"SIGNOFF PASS, 29 checks; top drop 1.36%"
119,both,flat timing and checks,+49.6,0.0,+2.73,,,,,119-whole-signoff.rst,"sign-off parasitics; 0 budget misses; summed drop 14.68 mV; scan flush, reset on final netlists and hand-off pass"
120,both,release sign-off,+37.0 / +95.8,0.0,+12.2 / +3.5,0,0,,,120-release.rst,"signoff run --release on run 119 layouts: SIGNOFF PASS lane_group (29) and canceller (30); own bench mutants 100% and 93.3%"
121,canceller_eco1,sign-off,+36.8,0.0,+5.2,0,0,,,121-eco1.rst,"ECO of the error counts on the released top: SIGNOFF PASS, 30 checks; 1039 cells added, 221 removed, 0 moved; flat +36.33/+4.35 ps, 0 budget misses; summed drop 14.68 mV"
122,canceller_eco1,release sign-off,+36.8,0.0,+5.2,0,0,,,122-release-eco1.rst,"signoff run --release on run 121 layout: SIGNOFF PASS canceller_eco1 (31), record 19 of 19; own bench mutants 93.3% and 95%"
123,both,whole sign-off (make signoff),+37.0 / +95.8 / +36.8,0.0,+12.2 / +3.5 / +5.2,0,0,,,123-whole-signoff-eco1.rst,"fresh clone at 034c18c: 25 of 25 steps; SIGNOFF PASS lane_group (29), canceller (30), canceller_eco1 (31); DEFs equal to runs 119 and 121; flat +36.33/+4.35 ps, 0 budget misses"
124,canceller,bench items (make targets),,,,,,,,124-bench-items.rst,"test=leak15 passes on both benches and fails on mutant 25's fault; mutant 96 proved by induction and by the equivalence checker; bench build as the sign-off's (ECO bench 6 min 38 s, was 72 min); E7 case; ahb seed 4 bench fault fixed, seed 1 open"
125,canceller,functional items (--only),,,,,,,,125-bench-signoff.rst,"bench with test=leak15: 90.0% / 85%, new survivor 22 (found through random start values before)"
126,canceller,functional items (--only),,,,,,,,125-bench-signoff.rst,"silent run checks the training restart: 22 caught, 93.3% / 85%; bench build 8 min 20 s"
127,canceller_eco1,functional items (--only),,,,,,,,125-bench-signoff.rst,"stopped: the bench's top was kept out of the simulator's root, ECO bench build over 14 min"
128,canceller,functional items (--only),,,,,,,,125-bench-signoff.rst,"bench as held (e82624e): 12 of 12, gate-level 24 of 24, 96.99% / 96.48%, mutants 93.3% / 85%"
129,canceller_eco1,functional items (--only),,,,,,,,125-bench-signoff.rst,"bench as held (e82624e), E7 case in ahb: 12 of 12, gate-level 24 of 24, 97.05% / 96.61%, mutants 93.3% / 95%"
130,canceller,bench items (make targets),,,,,,,,124-bench-items.rst,"at e82624e and 1573ffe: test=leak15 passes (818 s), faulty copy fails on group 2 alone; capture-wire proof passes, fails without either rule; ECO bench build 6 min 17 s against the sign-off's 6 min 52 s, started together"
131,both,CI (fresh clone),,,,,,,,125-bench-signoff.rst,"1573ffe, empty HOME: 32 of 32 steps in 2076 s (was 5640 s); leak15 logs written over by the waiting steps, corrected in 90749dc"
132,both,CI (fresh clone),,,,,,,,125-bench-signoff.rst,"90749dc, empty HOME: 32 of 32 steps in 2019 s; leak15 passes on both benches and fails on the faulty copy"
133,lane_group_4g5,sign-off (first budget set),+45.3,0.0,+11.1,0,0,9742.1,15.1%,133-grade-first-assembly.rst,"first grade build at 0.888 ns, 8 threads: 28 checks pass, record missing (no row yet); top sign-off 27 checks passed before it was stopped (+57.4/+8.5 ps) after the pin fix; flat +48.80/+9.32 ps, 0 budget misses"
134,lane_group_4g5,sign-off (revised set),+65.2,0.0,+14.0,0,0,9714.5,14.9%,134-grade-revised.rst,"revised budgets, setup repaired to a 25 ps margin, 6 threads: SIGNOFF PASS lane_group_4g5 with --record (27 checks, lock not applicable in that checkout)"
134,canceller_4g5,sign-off (revised set),+78.4,0.0,+0.1,0,0,1675.2,6.7%,134-grade-revised.rst,"after the scan fix, 3 threads: SIGNOFF PASS canceller_4g5 with --record (30 checks); flat +64.18/+0.79 ps, 0 budget misses; summed drop 15.33 mV"
135,lane_group_4g5,release sign-off,+65.2,0.0,+14.0,0,0,9714.5,14.9%,135-grade-release.rst,"signoff run --release on run 134's layout at c2e51c3: SIGNOFF PASS lane_group_4g5 (29), record 19 of 19, nothing open"
135,canceller_4g5,release sign-off,+78.4,0.0,+0.1,0,0,1675.2,6.7%,135-grade-release.rst,"signoff run --release on run 134's layout at c1265d8: SIGNOFF PASS canceller_4g5 (31), record 19 of 19, nothing open; hand-off 1.2 written, its SDC check 0 faults"
136,both,CI (fresh clone),,,,,,,,135-grade-release.rst,"37b0618, empty HOME: 40 of 40 steps in 2168 s (32 steps in 2019 s at 90749dc); grade: lock/design/bench of both levels, partition flow to global placement with floorplan checks, early sign-off of both levels"
137,all,whole sign-off (make signoff),+37.0 / +95.8 / +36.8 / +65.2 / +78.4,0.0,+12.2 / +3.5 / +5.2 / +14.0 / +0.1,0,0,,,137-whole-signoff.rst,"fresh clone at 097c4d6: 48 of 48 steps in 12963 s; SIGNOFF PASS lane_group (29), canceller (30), canceller_eco1 (31), lane_group_4g5 (29), canceller_4g5 (31); all five DEFs equal to the signed-off ones; flat +49.61/+2.73, +36.33/+4.35, +64.18/+0.79 ps, 0 budget misses; three hand-offs equal but for dates and comments"
138,both,CI (fresh clone),,,,,,,,137-whole-signoff.rst,"a41fed0, empty HOME: 40 of 40 steps in 2068 s (2168 s in run 136)"
139,all,whole sign-off (make signoff),+35.4 / +49.9 (partitions),,+13.2 / +11.9 (partitions),0,0,11027 / 11095,,140-five-repairs.rst,"fresh clone at 75261a0: both partition sign-offs failed mutants only (the cross-check bench set DENSE_TAPS, which a sign-off bench may not); stopped in the tops' sign-offs"
140,all,whole sign-off (make signoff),+35.4 / +66.8 / +49.9 / +87.3,0.0,+13.2 / +13.1 / +11.9 / +12.9,0,0,11027 / 1702 / 11095 / 1690,11.1% / 5.9% / 12.2% / 7.9% (flow),140-five-repairs.rst,"fresh clone at 7730c31: 36 of 39 steps in 6171 s; the 4.25 GBd top's sign-off was killed for memory beside CI and passed alone after, then its drop and hand-off; SIGNOFF PASS lane_group (28), canceller (29), lane_group_4g5 (28), canceller_4g5 (30); flat +33.46/+13.10 and +54.23/+11.90 ps, 0 budget misses; summed drop 15.70 and 16.55 mV; partition at 59.0% of its core at the floorplan (open)"
141,both,CI (fresh clone),,,,,,,,140-five-repairs.rst,"5bf9cfe, empty HOME, alone on the machine: 40 of 40 steps in 1041 s"
142,all,whole sign-off (make signoff),,,,,,,,143-three-repairs.rst,"fresh clone at 5c2702b under the cache folder, where the lock check found no lock to compare (N/A): stopped after 11 minutes in the partition sign-offs"
143,all,whole sign-off (make signoff),+35.4 / +97.0 / +49.9 / +83.1,0.0,+13.2 / +9.3 / +11.9 / +12.7,0,0,11027 / 1674 / 11095 / 1730,11.1% / 6.6% / 12.2% / 6.4% (flow),143-three-repairs.rst,"fresh clone at 5c2702b beside the lock: 41 of 41 steps in 6316 s; SIGNOFF PASS lane_group (28), canceller (29), lane_group_4g5 (28), canceller_4g5 (30); partition DEFs equal to run 140's; flat +33.46/+9.31 and +54.23/+11.90 ps, 0 budget misses; summed drop 15.70 and 16.54 mV; partition at 59.0% of its core at the floorplan (open)"
144,both,CI (fresh clone),,,,,,,,143-three-repairs.rst,"ffe08be, empty HOME, after run 143: 42 of 42 steps in 1159 s"
145,both,development layouts and partition sign-off (working tree),+49.3 (partition),0.0,+9.9 (partition),0,0,11024 (partition),10.8% (partition flow),146-coefficient-scale.rst,"RTL of 5ce3004, default threads: both grades built to GDS, partition DEFs equal to run 146's; lane_group sign-off 28 passed, record failed (wire length of release 1.4 recorded)"
146,all,whole sign-off (make signoff),+49.3 / +67.5 / +33.1 / +59.0,0.0,+9.9 / +13.1 / +14.2 / +12.7,0,0,11024 / 1683 / 11128 / 1687,10.8% / 5.4% / 11.5% / 6.7% (flow),146-coefficient-scale.rst,"fresh clone at 8e892fb beside the lock: 41 of 41 steps in 7370 s; SIGNOFF PASS lane_group (28), canceller (29), lane_group_4g5 (28), canceller_4g5 (30); flat +43.03/+9.96 and +45.59/+12.65 ps, 0 budget misses; summed drop 16.13 and 16.79 mV; partition at 58.7% and 59.0% of its core at the floorplan (open)"
147,both,CI (fresh clone),,,,,,,,146-coefficient-scale.rst,"4f6cd42, empty HOME, after run 146: 43 of 43 steps in 1566 s"
148,both,development layouts (working tree),+28.4 / +34.0 (partitions),0.0,+13.1 / +12.8 (partitions),0,0,11468 / 11587 (partitions),,150-zero-error.rst,"release 1.6's RTL with the coefficient's rounding as one expression, default threads: both grades built to GDS; 67,246 cells; utilization at the floorplan 61.5% and 61.4%; an earlier build with the leak every 16 cycles and cut coefficients (65,558 cells) was dropped with its partition sign-offs"
149,all,whole sign-off (make signoff) stopped after the partitions,+44.8 / +55.4 (partitions),0.0,+11.3 / +10.0 (partitions),0,0,11512 / 11573 (partitions),,150-zero-error.rst,"fresh clone at 6a35be5 beside the lock: lane_group FAIL on ir (VSS 0.906% against 0.8%, 6.34 mV at clkbuf_memory_0), 27 passed; lane_group_4g5 SIGNOFF PASS (28, drop 0.801% against 1.0%); stopped during the 4.25 GBd top's sign-off for the power grid change"
150,all,whole sign-off (make signoff),+39.2 / +102.3 / +51.0 / +65.5,0.0,+11.9 / +12.1 / +9.7 / +12.1,0,0,11520 / 1690 / 11556 / 1697,10.5% / 6.3% / 15.3% / 8.5% (flow),150-zero-error.rst,"fresh clone at d3f685d beside the lock: 41 of 42 steps in 9247 s; SIGNOFF PASS lane_group (28), canceller (29), lane_group_4g5 (28), canceller_4g5 (30); flat +44.44/+11.90 ps with 3 afe_out budget misses at 4.25 GBd (open) and +53.64/+12.06 ps with none at 4.5; summed drop 15.93 and 16.80 mV; partition at 61.3% of its core at the floorplan (open)"
