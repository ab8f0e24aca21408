# Top scan chains, stitched by location after a first, wire-length-driven global placement

set build $::env(CANCELLER_BUILD)
source flow/common/libraries.tcl
source_grade_settings canceller
source flow/common/scan.tcl
set_thread_count $::env(THREADS)
read_kit_liberty SS [list $::env(LANE_GROUP_LIB)]
read_db $build/3_scan.odb
set ::scan_enable_free 1

# No chain ends on a flop without a reset. A stitch by place can end one on
# u_readback_crossing.request_pair, which no reset clears (review E1), and the
# four-state check of the final netlist then sees X on its scan_out after
# reset in functional mode.
set ::scan_end_on_reset 1
read_sdc $::env(CANCELLER_SDC)
source $platform_dir/setRC.tcl

global_placement -density 0.55 -pad_left 1 -pad_right 1

# Flops of one clock domain
# Follows the clock from its port through clock gates, buffers and inverters.
proc domain_flops {clock_port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $clock_port] getNet]]
    set flops {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set cell [$master getName]
            if {[string match SDFH* $cell] || [string match DFF* $cell]} {
                lappend flops $inst
            } elseif {[regexp {^(ICG|BUF|INV|HB)} $cell]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                error "scan: clock $clock_port reaches [$inst getName] ($cell)"
            }
        }
    }
    return $flops
}

# Two chains in each domain
# Ports 16 and 17 take the link domain, 18 and 19 the fabric domain. Ports 0
# to 15 belong to the partitions' own chains and are wired in the netlist.
set scan_exclude {*u_*_sync.stage[12]$* u_link_ready.link_alive$*}
stitch_scan_chains 2 scan_in scan_out $scan_exclude [domain_flops link_clk] 16
stitch_scan_chains 2 scan_in scan_out $scan_exclude [domain_flops fabric_clk] 18

# Every scan flop on exactly one chain
set block [ord::get_db_block]
set unchained {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input eq "NULL"} { lappend unchained [$inst getName] }
}
if {[llength $unchained]} { error "scan: [llength $unchained] scan flops on no chain, first [lindex $unchained 0]" }

write_db $build/4_stitched.odb
