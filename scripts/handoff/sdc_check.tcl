# Hand-off constraints of one level, mode and corner, read with the handed views only

source flow/common/libraries.tcl

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set handoff $::env(CHECK_HANDOFF)
set instances $::env(CHECK_INSTANCES)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set rc [expr {$corner eq "FF" ? "min_rc" : "max_rc"}]

# Kit cells, the partition's handed model for the top, the handed netlist and parasitics
foreach file [kit_liberty_files $corner] { read_liberty $file }
if {[llength $instances]} { read_liberty $handoff/lane_group/lane_group_[string tolower $corner].lib }
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/${level}_$rc.spef

# The report marks the SDC's own messages off from the rest of the log
puts "check: reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "check: read_sdc failed: $message"
    exit 1
}
puts "check: SDC read"
write_sdc $::env(CHECK_EFFECTIVE)

set out [open $::env(CHECK_OUT).part w]
proc emit {args} { puts $::out [join $args \t] }
proc slack_or_none {ends} {
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    format %.2f $worst
}

emit session $level $mode $corner
emit worst [format %.2f [worst_slack -$side]]

set interfaces {
    link_rst_n    in  {link_rst_n}
    afe_in        in  {afe_rx_sample[*]}
    afe_out       out {afe_tx_symbol[*]}
    tx_symbol     in  {tx_symbol[*]}
    cfg           in  {cfg_*}
    coef_index    in  {coef_index[*]}
    coef_value    out {coef_value[*]}
    rx_data       out {rx_data[*]}
    capture_data  out {capture_data[*]}
    scan_in       in  {scan_in[*]}
    scan_out      out {scan_out[*]}
}

# Boundary slack at each copy's pins, as the flat timing takes it
foreach instance $instances {
    foreach {interface direction patterns} $interfaces {
        set pins [get_pins -quiet [lmap pattern $patterns { string cat $instance/ $pattern }]]
        if {![llength $pins]} { error "$instance has no pins for $interface" }
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        emit boundary $instance $direction $interface [slack_or_none $ends]
    }
    # The top's share of the link reset ends on the copy's pin
    if {$side eq "max"} {
        emit share $instance [slack_or_none [find_timing_paths -to [get_pins $instance/link_rst_n] -path_delay max]]
    }
}

# The partition alone, at its own ports
if {![llength $instances]} {
    foreach {interface direction patterns} $interfaces {
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} { error "$level has no ports for $interface" }
        set option [expr {$direction eq "in" ? "-from" : "-to"}]
        set ends [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        emit port $level $direction $interface [slack_or_none $ends]
    }
}

emit end
close $out
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
