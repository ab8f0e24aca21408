=================================================
110: flat timing of the first assembly, budgets
=================================================

``make flat-timing`` reads the final netlists and the extracted parasitics of
both levels from their sign-off runs (the top of run 108, the partition of
run 016; the partition's SPEF once for each copy, by path) and times the
whole design in four sessions, one corner and mode each. The full table is
kept in ``runs/excerpts/flat_timing_108.txt``.

============ ======= ============= ================= =======================
session      check   flat (ps)     partition alone   worst flat path
============ ======= ============= ================= =======================
func, SS     setup   +6.74         +30.94            ``link_rst_n`` to
                                                     ``u_group0``'s reset
                                                     synchronizer
func, FF     hold    +2.98         +10.81            ``scan_in[19]`` to a top
                                                     scan flop
shift, SS    setup   +5,380.44     +561.76
shift, FF    hold    +2.98         +10.81
============ ======= ============= ================= =======================

Paths inside each copy had exactly the slack of the partition timed alone,
in every session. The boundary table showed where the first budget set did
not hold:

- ``afe_rx_sample`` reached the partition pins 355 to 366 ps after the
  partition's mean register clock (budget 360).
- ``coef_value`` and ``capture_data`` left the partition pins up to 364 ps
  after it, against 346 ps inside (565 outside), while the top's side of the
  same paths kept at least 71 ps.
- The link reset reached the pins 155 to 314 ps late, against an input delay
  of 0; it is bounded by one period from the pin to the synchronizer.
- In shift mode, the top's route added up to 258 ps to the 4,000 ps outside
  budget of the inputs.

The one budget revision follows from these: AFE inputs 370 ps, north outputs
545 ps outside, ``link_rst_n`` 350 ps, shift inputs 4,300 ps. The reasoning
is in the plan (Budget revision). The partition was then rebuilt and signed
off against the revised set (run 017), and the top rebuilt on its views
(run 111).

The flat reset path (+6.74 ps) runs from the link reset port to the
second stage of ``u_group0``'s reset synchronizer under the one-period bound
of the top's constraints. The release passes that synchronizer, so the bound
keeps the reset tree short rather than guarding a race; the path was not
analysed further. Hold at FF (+2.98 ps) is the top's own scan path, the same
as in the top's sign-off.
