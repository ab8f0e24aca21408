=====================================================
134: the 4.5 GBd grade against the revised budget set
=====================================================

Both grade levels rebuilt against the revised set (plan, "Revision from the
first assembly") at the default thread counts that ``make signoff`` uses
(6 for the partition, 3 for the top), then signed off with ``--record``:
the partition at commit 318024f, the top at commit 37b0618. The builds ran
in a second checkout of the same commits, whose build folder is the one
that the sign-off runs judged.

Partition
---------

The first rebuild against the revised set came out of the flow at +18.6 ps
setup, 9.3% SLVT, on a tap update from ``step_code`` through two full
adders into an accumulator, whose last cells were RVT
(``AO332x1_ASAP7_75t_R``, 88.8 ps with a 79.5 ps input slew). The plan asks
20 ps of the partition's register paths, so the grade's partition repairs
setup to a 25 ps margin after the tree and on the global routes (commit
318024f; the released flow keeps its commands). The flow then gave +57.2 ps
and +14.4 ps, with 14.9% SLVT.

``signoff run signoff/lane_group_4g5.toml --record``: **SIGNOFF PASS
lane_group_4g5**, 27 checks; lock was not applicable in that checkout,
which had no ``../shared``. The release run on the same layout judged it
(run 135).

Top
---

The first top build against these views failed the project's four-state
check of the final netlist: the stitch by place had ended chain 18 on
``u_readback_crossing.request_pair``, which no reset clears (review E1), so
``scan_out[18]`` was X after reset in functional mode (1,926 of 2,017
samples). A top sign-off of that build had passed 25 checks when it was
stopped. The grade's top stitch now moves the last flop with a reset to the
end of a chain that would end on one without (commit 37b0618), and chain 18
ends on ``u_readback_crossing.read_request``. The four-state check of the
flow's final netlist then passed from both starts.

Checks of the project on the grade
----------------------------------

- Floorplan of the partition: core 2,055 sites by 621 rows, the released
  one, at 51.7% utilization at the floorplan (band 52% +/- 3%), and every
  other target as released; the negative case caught all four faults.
- Floorplan of the top: die 509.706 x 254.610 um, the partitions at their
  released places, all 741 signal pins in the released table, keep-out
  clear, SLVT 7.6% of the top's cells.
- Clock-tree flavours (``make grade-clock-flavours``): each clock and role
  uses only flavours that release 1.1 uses; the partition's trees are LVT
  with RVT clock gates, as released. The negative case (one buffer swapped
  to SLVT) failed as it should.
- Scan flush: all 20 chains.
- ``test=leak15`` on the grade's top bench passed in 618.8 s of simulation,
  and the saturation run (``test=countsat``) in 10.0 s.
- Flat timing and the summed drop: below.
- Placed timing by interface, revised set, ideal clocks (ps)::

     partition: afe_in 176.8  tx_symbol 184.6  cfg 99.3  coef_index 129.5
                scan_in 159.1  link_rst_n 385.3  afe_out 108.5  coef_value 79.5
                rx_data 123.5  capture_data 49.6  scan_out 122.0  register 19.4
     top:       afe_in 219.7  adapter_in 97.4  ahb_in 342.0  scan_in 26.6
                afe_out 171.3  adapter_out 189.7  ahb_out 333.9  scan_out 25.1
                to_partitions 26.6  from_partitions 22.1  register 22.1
