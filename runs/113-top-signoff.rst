=======================================================
113 and 114: whole top sign-off, flat timing and checks
=======================================================

Run 113 is the top rebuilt on the views of run 017 written with the
partition's sign-off parasitics (run 111 has the reason). ``signoff run
signoff/canceller.toml -j 14 --record`` took 41 minutes and 15.4 GB::

  SIGNOFF OPEN canceller (not signed off): 28 passed; open: ir

Every layout, timing, logic and function item passed, ``levels`` included
(it reads run 017's PASS), with DRC clean on all 266 windows (the deck's
193,497 markers of the rules that stock blocks break too are not judged).
The one open item is the top's drop at the partitions' supply terminals,
which stands in ``signoff/pending`` as a tool item (see below). Excerpt:
``runs/excerpts/canceller_113.txt``.

============================ ==============================
sign-off figure              run 113
============================ ==============================
setup slack (SS)             +88.6 ps
hold slack (FF)              +11.4 ps
clock slew (TT)              23.4 ps
clock skew                   27.7 ps
power at the workload        227.3 mW (4 x 52.2 mW in the partitions)
drop (VDD), top alone        2.10% (14.7 mV) at u_group3's terminal
coverage, lines / branches   97.0% / 96.5%
mutants                      28 of 30, control 17 of 20
gate-level runs              24 of 24
cells in all levels          229,918
============================ ==============================

The drop run draws each partition copy's whole current at one terminal point
on its M6 pin near the copy's centre, so the current converges onto that
point over the partition's straps. No standard cell of the top read more
than 3.6 mV, and the capture memories, also drawn as single points, 6.6 mV.
The partition's own run counts its drop from its pins. ``make summed-drop``
(run 114) adds the two and stays within 3% everywhere::

  rail  instance   partition      top      sum    limit   margin
  VDD   u_group3       5.168   14.677   19.845   21.000    1.155
  VSS   u_group1       5.108   13.523   18.631   21.000    2.369

The project's checks on this assembly (run 114):

- ``make scan-flush``: all 20 chains pass (2,202 or 2,203 flops a partition
  chain, 1,005, 1,005, 139 and 140 at the top), 512 or more bits each.
- ``make reset-xcheck reset-xcheck-gates``: no X on any control output or
  accumulator, from all X and with the windows off at power-up, on the RTL
  and on the synthesized netlists.
- ``make check-floorplan`` and ``make check-top-floorplan``: every target
  passes.
- ``make flat-timing``: **fails** by a few picoseconds::

    func_SS  setup   -9.30  link_rst_n -> u_group3/u_reset_synchronizer.stage2$_DFF_PN0_/RESETN
    func_FF  hold    -6.05  u_group_deskew.adapter_rx_data[30]$_SDFF_PP0_/QN -> adapter_rx_data[30]

  Paths inside each copy keep the partition's own slack. The clock table
  shows the cause: the top's registers sit at 453.9 ps and the partitions'
  at 481 to 485 ps, 29 ps later. The top's tree led the partition pins by
  217.6 ps in the flow's placement estimate (aim 226.9 ps), but by about
  202 ps with the sign-off parasitics, against an insertion of 231.4 ps.
  The top's port budgets count from the mean register arrival of the whole
  design, which the partitions dominate, so the top's output ports lose
  hold and the reset's bound loses setup by about that much. Run 115
  corrects the balance by the measured offset, and flat timing then meets.
- The flat report's column of arrivals against the partition's budgets did
  not track slack in this run (AFE inputs read up to 115 ps over their
  budget while their flat slack was at least +189.6 ps), so the budget
  revision rests on run 110 alone, and that column needs review.
