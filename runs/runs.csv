run,level,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,cell area (um2),SLVT share,record,note
001,lane_group,synthesis,-25 (estimate),,,,,10279,12.0%,001-first-synthesis.rst,"71,443 cells, 9,972 flops"
002,lane_group,synthesis,+1 (estimate),,,,,10183,9.1%,002-outline.rst,"70,249 cells, 9,972 flops; sets the outline"
003,lane_group,detailed placement,-98.8,-2014.6,+2.9,not routed,not routed,11625,12.3%,003-first-placement.rst,no setup repair
004,lane_group,detailed placement,-29.3,-945.6,+2.9,not routed,not routed,11651,11.0%,004-placement-repair.rst,setup repair; scan_en at 565 ps
005,lane_group,detailed placement,+11.0,0.0,+3.0,not routed,not routed,11589,11.2%,004-placement-repair.rst,scan_en at 0 ps in the flow
006,lane_group,detailed placement,+41.2,0.0,+1.6,not routed,not routed,11501,11.5%,,"later RTL: 68,451 cells, 10,110 flops; from a clean build"
007,lane_group,detailed placement,+28.3,0.0,-2.6,not routed,not routed,11339,9.4%,,"later RTL: 66,907 cells, 10,110 flops; hold miss on a chain hop, ideal clock"
008,lane_group,detailed placement,+31.4,0.0,-2.4,not routed,not routed,11460,9.7%,,"later RTL: 68,165 cells, 10,121 flops; hold misses on chain hops, ideal clock"
