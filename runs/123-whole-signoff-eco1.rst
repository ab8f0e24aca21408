===========================================================
123: whole sign-off of release 1.0 and release 1.1, rebuilt
===========================================================

``make signoff`` (``SIGNOFF_JOBS=10``, without ``--record``) ran at commit
034c18c in a fresh clone with an empty ``build/``, with no other run on the
machine. It rebuilt and signed off release 1.0,
ran its checks and wrote its hand-off, then applied the ECO, signed off the
ECO'd top, ran its checks and wrote release 1.1's hand-off. The step log is
in ``runs/excerpts/signoff_all_123.txt``.

Every step passed, in 3 hours 50 minutes::

   signoff: signoff_lane_group passed in 1657 s
   signoff: signoff_canceller passed in 2559 s
   signoff: handoff_1.0 passed in 149 s
   signoff: build_eco1 passed in 263 s
   signoff: signoff_canceller_eco1 passed in 3095 s
   signoff: bench_saturation_eco1 passed in 4346 s
   signoff: flat_timing_eco1 passed in 99 s
   signoff: handoff_1.1 passed in 250 s
   signoff: handoff_partition_same passed in 1 s
   25 passed, 0 failed

The saturation run took 72 minutes. Its simulation took 10.5 s, and the
rest was the compiler on one generated file of the bench, whose process
reached 9.4 GB.
The sign-off lines::

   SIGNOFF PASS lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS canceller: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS canceller_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0, rebuilt
--------------------

The rebuild gave release 1.0 again. Its layouts are byte for byte the
released ones:

- The partition's and the top's final DEF files have the same checksums as
  those of run 119's build.
- Each GDS differs from run 119's only in the dates of its library and
  structure records. A record-by-record comparison with those dates zeroed
  found the same 11,015,168 records in the partition's GDS and the same
  21,649,617 in the top's hand-off GDS.
- Release 1.0's hand-off, written again by ``make handoff-1.0``, matches the
  signed-off one of run 119 in both levels' LEF, Liberty (SS, TT and FF) and
  netlist. Each SPEF differs only in its ``*DATE`` line, and each GDS only in
  those dates. ``scripts/handoff/same_files.py`` reports the GDS as
  different, since it allows only the SPEF's date line. That is right for
  release 1.1, whose partition GDS is a copy.

The sign-off figures equal run 119's and the record rows of both levels (19 of
19 figures each):

========================== ================== ================== ==================
figure                     lane_group         canceller          canceller_eco1
========================== ================== ================== ==================
verdict                    PASS, 29 checks    PASS, 30 checks    PASS, 31 checks
setup, SS                  +37.0 ps           +95.8 ps           +36.8 ps
hold, FF                   +12.2 ps           +3.5 ps            +5.2 ps
static drop                0.74%              1.36%              1.36%
power at the workload      52.58 mW           228.72 mW          228.98 mW
mutants, all / control     100% / 100%        93.3% / 85%        93.3% / 95%
========================== ================== ================== ==================

Flat timing of release 1.0 met as in run 119: setup +49.61 ps, hold
+2.73 ps, no budget miss.

Release 1.1, rebuilt
--------------------

The ECO stage, started from the rebuilt top, wrote an ECO'd DEF, and the
synthesis of the patched RTL wrote a netlist. Both have the same checksums as
run 121's. The ECO'd top's sign-off passed 31 checks, the record check among
them. The frozen check passed with the 221 listed exceptions, and the goals
of the ECO were met. The partition's files in release 1.1's hand-off were
compared with release 1.0's hand-off of the same build when the manifest was
written.

The other checks on the ECO'd top passed:

- the floorplan and scan targets;
- the scan flush of all 20 chains;
- the four-state reset check on the patched RTL and on the ECO'd final
  netlist;
- the saturation run (``+test=countsat``), which passed.

Flat timing of the ECO'd top met with no budget miss, at +36.33 ps setup
and +4.35 ps hold, the same as run 121. The summed drop is at most
14.68 mV (VDD, ``u_group3``) against 21 mV.

Release 1.1's hand-off names all 8 of the partition's files as byte for byte
the same as in release 1.0's hand-off of the same build. Its top files
match the hand-off that run 121's build wrote at the same commit: LEF,
Liberty and netlist byte for byte, and SPEF but for its ``*DATE`` line. The
ECO'd GDS matches run 121's record by record, with the dates zeroed.
