# Placed timing of one level by path group and interface, at SS with the
# ideal clock: the worst setup slack of the paths between each port group
# (or partition pin group) and the registers, and between registers
#
# INTERFACE_LEVEL lane_group or canceller, INTERFACE_DB the placed database,
# INTERFACE_SDC its functional constraints, INTERFACE_OUT the report;
# for the top, INTERFACE_BLOCK_LEF and INTERFACE_BLOCK_LIB the partition's views

source flow/common/libraries.tcl
set level $::env(INTERFACE_LEVEL)
set blocks {}
if {$level eq "canceller"} {
    read_kit_lef [list $::env(INTERFACE_BLOCK_LEF)]
    set blocks [list $::env(INTERFACE_BLOCK_LIB)]
}
load_stage $::env(INTERFACE_DB) $::env(INTERFACE_SDC) $blocks
estimate_parasitics -placement

# Interfaces: name, from, to
set registers [all_registers -edge_triggered]
set interfaces {}
if {$level eq "lane_group"} {
    foreach {name ports} {afe_in afe_rx_sample[*] tx_symbol tx_symbol[*] cfg cfg_* coef_index coef_index[*]
                          scan_in scan_in[*] link_rst_n link_rst_n} {
        lappend interfaces [list $name [get_ports $ports] {}]
    }
    foreach {name ports} {afe_out afe_tx_symbol[*] coef_value coef_value[*] rx_data rx_data[*]
                          capture_data capture_data[*] scan_out scan_out[*]} {
        lappend interfaces [list $name {} [get_ports $ports]]
    }
} else {
    foreach {name ports} {afe_in afe_rx_sample[*] adapter_in adapter_tx_data[*] ahb_in ahb_* scan_in scan_in[*]
                          link_rst_n link_rst_n fabric_rst_n fabric_rst_n} {
        set found [get_ports -quiet $ports]
        if {$name eq "ahb_in"} { set found [get_ports -quiet ahb_* -filter "direction == input"] }
        lappend interfaces [list $name $found {}]
    }
    foreach {name ports} {afe_out afe_tx_symbol[*] adapter_out adapter_* ahb_out ahb_* scan_out scan_out[*]} {
        set found [get_ports -quiet $ports -filter "direction == output"]
        lappend interfaces [list $name {} $found]
    }
    set partition_in [get_pins -quiet u_group*/* -filter "direction == input"]
    set partition_out [get_pins -quiet u_group*/* -filter "direction == output"]
    lappend interfaces [list to_partitions {} $partition_in]
    lappend interfaces [list from_partitions $partition_out {}]
}

proc worst {from to} {
    set options {}
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

set out [open $::env(INTERFACE_OUT) w]
puts $out "Placed timing of $level by interface, SS, ideal clocks, setup (ps)"
puts $out [format "%-18s %10s" interface slack]
foreach interface $interfaces {
    lassign $interface name from to
    if {![llength $from] && ![llength $to]} { error "interface $name matches nothing" }
    set slack [worst $from $to]
    puts $out [format "%-18s %10s" $name [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]]
}
set slack [worst $registers $registers]
puts $out [format "%-18s %10.1f" register [expr {$slack eq "" ? "untimed" : $slack}]]
puts $out ""
puts $out "By path group"
foreach group [lsort [sta::path_group_names]] {
    # the timer's own groups of gating and path-delay checks
    if {[llength $group] > 1} continue
    set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    if {[llength $paths]} {
        puts $out [format "%-18s %10.1f" $group [get_property [lindex $paths 0] slack]]
    }
}
close $out
puts [exec cat $::env(INTERFACE_OUT)]
