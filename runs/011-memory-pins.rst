=====================================
011: routing into the window memories
=====================================

The first detailed route (run 011) stopped at once::

   [ERROR DRT-0073] No access point for g_window\[0\].u_window.u_memory.u_macro/rdata_out[0]
   (fakeregfile_128x64). 222 pins have none ...

The memories were placed flush with the north core edge at y = 135.150 um.
Their M4 pins sit at 0.060 um plus multiples of 0.144 um from the macro's
origin, and the M4 tracks at 0.012 um plus multiples of 0.048 um from the
die's, so every pin missed its track by 18 or 30 nm. Macro placement now
moves each memory down to the first height that puts its pins on the
tracks (30 nm here, so the upper one now starts 30 nm below the core top),
and the floorplan check allows one track of that.

The next route (run 012) ended after four rounds with 477 markers, all
within 0.1 um of the memories' west edge on M4: 192 metal spacing, 129
shorts, 86 end-of-line keep-outs, 35 end-of-line spacings, 34 corner
spacings and one cut spacing, each against VDD or VSS. For example::

   violation type: Short
     srcs: net:_008876_ net:VSS
     bbox = (103.7380, 99.4080) - (103.7530, 99.4320) on Layer M4

The memory LEF's M4 supply bars start 24 nm east of the pins, at the same
heights. The router reached most pins with a via from M5, and the via's M4
enclosure overran the pin into the gap or onto the bar. A 0.1 um strip along
each memory's west edge is now blocked on V4 and M5, so the router enters
every pin along M4 from the west. In a trial on the same global routes the
route closed with no marker in 14 s, and the flow's run 013 did the same.

=================== ============== ============== ==============
                    run 011        run 012        run 013
=================== ============== ============== ==============
memory pins         off track      on track       on track
V4 and M5 strip     open           open           blocked
route markers       stopped        477            0
=================== ============== ============== ==============

Global routing ended with no overflow in all three, with 35 to 38% of the
tracks in use.
