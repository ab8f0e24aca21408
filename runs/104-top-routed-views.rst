===============================================
106 to 108: top on the partition's routed views
===============================================

The partition's views now come from its routed database with a built tree,
and its outline shrank to 113.130 x 169.830 um at ``DENSE_TAPS`` = 3. The top's
floorplan takes the outline from the abstract, so the die became
509.706 x 254.610 um (2.0:1) with channels of 11.286 um. Two things broke on
the first pass. The capture memories stood on a 0.27 um row grid, which put
their M4 pins off the tracks, and the router stopped::

  [ERROR DRT-0073] No access point for u_capture_buffer.u_ram1.u_macro/rd_out[0]
  (fakeram_256x64). 278 pins have none

They now stand on a 2.16 um grid. The clock balancing then swung between a
buffer ahead of the top's tree and a buffer ahead of every leaf, since one
BUFx4 moves the lead by about 30 ps and the loop aimed at 10 ps. It added 40
buffers, and setup after the tree fell to -145.5 ps. The loop now stops
within 20 ps of the aim or when the miss changes sign. It adds one buffer and
leaves the partition pins 204.9 ps ahead of the top's registers (aim 191 ps,
the partition's own mean latency at SS). The four pins lie within 0.8 ps.

Run 106 routed with no marker and met the flow's own setup and hold at SS.
``signoff run signoff/canceller.toml --only slack,electrical,clocks`` on it
then failed on one hold path at FF::

  fail hold/func/FF: -0.006856 ns (at least 0),
       u_capture_buffer.ram_enable[1]$_SDFF_PP0_/QN to u_capture_buffer.u_ram1.u_macro/ce_in

The routing step now loads SS and FF and repairs hold at both. Run 107 passed
slack, electrical, clocks and routing in sign-off.

============================ ============== ==============
sign-off figure              run 106        run 107
============================ ============== ==============
setup slack (SS)             +72.8 ps       +90.0 ps
hold slack (SS)              +22.8 ps       +17.7 ps
hold slack (FF)              -6.9 ps        +3.1 ps
clock latency (SS)           443.4 ps       442.0 ps
clock skew                   23.2 ps        24.2 ps
port skew                    6.0 ps         5.6 ps
clock slew (TT)              26.4 ps        25.9 ps
router violations            not run        0
standard cells               12,708         12,684
============================ ============== ==============

Sign-off times the partitions by their Liberty views, not flat, and the
capture memories by a typical view, so these figures are estimates. DRC, LVS,
IR drop, power and the levels check were not run on the top. The partitions'
power in the top's own drop estimate is still the planned 25 mW each.

Run 108 rebuilt the top from a fresh synthesis with the same scripts. It
placed with 86.1 ps of setup slack at SS, led the partition pins by 195.8 ps
with a spread of 0.5 ps, and routed with no marker. Sign-off then found one
path in shift mode::

  fail output_setup/shift/SS: -3.1954 ns (at least 0), fabric_rst_n to
       ahb_hreadyout; 1 of 232 endpoints miss, by 3.195 ns in all

The target shows ready while ``fabric_rst_n`` is low, so the reset reaches
``ahb_hreadyout`` through one gate. The shift constraints bounded the resets
to a functional period (1250 ps) while that output keeps 4000 ps outside, so
the path could never meet. Both resets are now bounded to one shift period in
shift mode, as the crossings are, and the slack check passed at every mode
and corner: setup +129.5 ps (func, SS), hold +3.0 ps (FF). Electrical, clocks
(latency 432.3 ps, skew 31.2 ps, port skew 5.4 ps, clock slew 27.2 ps) and
routing (0 markers, 206,080 um of wire) passed on the same layout.
