# Top scan flop swap, after the pins and the power grid

set build $::env(CANCELLER_BUILD)
source flow/common/libraries.tcl
source flow/common/scan.tcl
read_db $build/3_pins.odb

# Kept off the chains
# Both stages of every synchronizer, and the link-alive flop, which clears
# asynchronously with the link reset. The reset synchronizers and the
# link-alive flop have an asynchronous clear and no scan twin anyway.
set scan_exclude {*u_*_sync.stage[12]$* u_link_ready.link_alive$*}

swap_scan_flops scan_en $scan_exclude
global_connect

write_db $build/3_scan.odb
