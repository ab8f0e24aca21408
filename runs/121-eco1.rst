=======================================
121: release 1.1, the error-count ECO
=======================================

The patched RTL (``eco/eco1/rtl.patch``) was synthesized with release 1.0's
settings and views, and ``scripts/eco/cone_patch.py`` compared it with the
released netlist endpoint by endpoint. The ECO stage (``make eco1``,
``flow/eco1/eco.tcl``) then patched release 1.0's routed top
(``build/canceller/8_fill.odb`` of run 119's build) at eight threads, and
``signoff run signoff/canceller_eco1.toml --record`` judged the result.
The partition's own sign-off was run again on run 119's layout at the same
commit, so that its report judges today's partition bench (29 checks,
SIGNOFF PASS, the same figures as run 119).

Patch
-----

A random simulation of both netlists found 35 changed endpoints, and missed
the ID bit and the AHB state machine, whose changes sit behind a full
address decode. The script now proves every endpoint with Yosys's
equivalence commands on the combinational logic of both netlists, which
found 41, and it stops if the simulation ever finds a change that the proof
does not. The excerpt is in ``runs/excerpts/eco1_patch_121.txt``::

   cone patch: 35 endpoints changed by random simulation, 41 by proof
   cone patch: 41 changed endpoints, 65 new registers, 925 cone cells, 468 leaves

Stage
-----

The stage took 90 s to the routed database and about 4 minutes to GDS::

   eco: 990 cells added by the patch, 221 removed, 65 new registers
   eco: chain 16 takes 32 new registers after u_config_crossing.copy_acknowledge$_SDFFE_PP0P_
   eco: chain 17 takes 32 new registers after u_group_deskew.streak\[29\]$_SDFFE_PP0P_
   scan: chain 16 holds 1037 flops, ...
   scan: chain 17 holds 1037 flops, ...
   setup WNS 17.5 ps, TNS 0.0 ps
   hold worst 8.5 ps, TNS 0.0 ps
   router violations 0
   cells added 1039, removed 221, nets routed 1531

What failed on the way, in order:

- The chain trace stopped at chain flops whose scan input hangs behind a
  repair buffer or inverter (``rebuffer``, ``CKINVDC``). It now follows
  buffers and inverters, and inserts a run at the successor's scan input.
- Without repair the copied cones missed setup by 277 ps: the counts'
  logic was placed at the mean of its pins, and one cell, moved 34 um by the
  legalizer, drove a 16 fF wire. Repair of the new cells alone (every start
  cell and untouched net held) brought the flow to +15 ps.
- The new registers were created with unescaped bus brackets in their
  names, so sign-off's parasitics named nets that its netlist did not have,
  and power and drop could not run. They now take the escaped names that
  every other register has.
- Sign-off's electrical check then failed on slew (403 ps at
  ``eco1_c441/A1``, 390 ps at ``rebuffer2754/A``): an existing register
  output at the south edge now also fed a cone in the north band, and its
  net was held. Nets that a new cell touches are no longer held, and repair
  buffered it.
- The bench patch first added three runs, and the design check allows
  twelve. The count checks now share the AHB run, and the saturation run
  (65,535 flagged cycles, 18.5 s) is run on its own by
  ``make eco1-bench-saturation`` in CI and in ``make signoff``.

Before and after
----------------

Release 1.0 is run 119's top. Release 1.1's slack and frozen figures are
from ``--only frozen,electrical,slack`` on the final layout, which the whole
run's first attempt repeated exactly. Slack is sign-off's, against the
partition's views, in ps.

=================================== ============== ==============
figure                              release 1.0    release 1.1
=================================== ============== ==============
synthesized cells (top)             7,610          8,032
registers                           2,306          2,371
standard cells in the layout        10,761 (placed) 11,579 (ECO stage report)
setup, func, SS / TT / FF           95.8 / 244.4 / 274.1    36.8 / 246.7 / 274.1
hold, func, SS / TT / FF            29.8 / 16.4 / 3.5       30.3 / 18.0 / 5.2
setup, shift, SS / TT / FF          5,468.8 / 5,626.1 / 5,700.4    5,461.6 / 5,620.6 / 5,697.5
hold, shift, SS / TT / FF           29.8 / 16.4 / 3.5       30.3 / 18.0 / 5.2
flat setup / hold, both modes       +49.61 / +2.73 +36.33 / +4.35
flat budget misses                  0              0
cells added / removed               (start)        1,039 / 221 (goals 1,100 / 250)
cells resized / moved               (start)        0 / 0 (goals 0 / 0)
nets rerouted                       (start)        2,207 (goal 2,500)
=================================== ============== ==============

The worst setup path of release 1.1 runs from the deskew's group word
through a checker's error flag into its count, the released path to the
lock register plus the count's increment. Flat timing on the sign-off
parasitics met with no budget miss (``runs/excerpts/flat_timing_121.txt``),
and its hold is better than release 1.0's on the same ``u_group2`` AFE
inputs.

Checks on the ECO'd top
-----------------------

- Floorplan and scan targets: pass, chains 16 to 19 hold 1,037, 1,037, 140
  and 140 flops, 2,354 scan flops each on one chain.
- Scan flush of all 20 chains on the ECO'd final netlist: pass.
- Four-state reset check on the patched RTL and on the ECO'd final netlist:
  pass.
- The frozen exceptions are the 221 removed cells, which
  ``make eco1-frozen-check`` regenerates and compares.

Sign-off
--------

The first whole run (``-j 12``, with CI in a fresh clone beside it) was
killed by the kernel's out-of-memory killer after 36 minutes, when two
compiler processes of CI's bench build took 9.4 GB each. That CI run is no
result either: two CI runs had been started in the same clone by mistake
and ran over each other's build. Every check it had
finished passed: lock, design, size, structure, equiv, rtl, placement,
frozen, bench (12 runs), gatesim (24 of 24), coverage, parasitics,
electrical, slack, corners, power, grid, LVS, crossings, clocks,
constrained, exceptions, sdc and macros. Mutants, DRC, ir, levels, goals
and record had not finished. CI was stopped, and the whole run was started
again alone (``-j 14``).

The second run passed in 42 minutes (``runs/excerpts/canceller_eco1_121.txt``)::

   SIGNOFF PASS canceller_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

It gave mutants 93.3% and control 95% on the committed bench (12 runs),
lines 97.1% and branches 96.6%, power 228.98 mW at the workload (release
1.0: 228.72), the top's drop 1.36% and the goals of the ECO met (cells added
1,039, removed 221, resized 0, moved 0, nets rerouted 2,207). The summed
drop on its drop files is 14.68 mV at worst (VDD, ``u_group3``), against
21 mV. ``signoff run --release`` and CI were not run on this layout.

Hand-off of release 1.1
-----------------------

``make handoff-1.1`` wrote the hand-off with the ECO'd top and a manifest
(both sign-off reports PASS, flat timing met). ``make handoff-partition-same``
against release 1.0's manifest (run 119's hand-off) failed on 2 of 8
partition files: GDS, LEF, the three Liberty views and the netlist are the
same, and the two SPEF copies differ only in their ``*DATE`` line, because
the partition's sign-off was run again today and extracted anew (checked
with ``cmp`` after dropping that line). The comparison does not yet allow
for the date line.
