# Flat timing of one corner and mode: both levels' netlists, each with its own parasitics

source flow/common/libraries.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set instances $::env(FLAT_INSTANCES)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $::env(FLAT_OUT).part w]

proc emit {args} { puts $::out [join $args \t] }
proc ps {value} { format %.2f $value }
proc none_or_ps {value} { expr {$value eq "" ? "none" : [ps $value]} }

# The design named in a SPEF header, checked before each read so that the
# top's file can't stand in for a partition's
proc spef_design {file} {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> name]} { close $channel; return $name }
        if {[string match {\*NAME_MAP*} $line]} break
    }
    close $channel
    error "$file names no design in its header"
}

# Libraries and netlists
foreach file [kit_liberty_files $corner] { read_liberty $file }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $top

# Parasitics
if {[spef_design $::env(FLAT_TOP_SPEF)] ne $top} {
    error "$::env(FLAT_TOP_SPEF) describes [spef_design $::env(FLAT_TOP_SPEF)], not $top"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
    set module [get_property [get_cells $instance] ref_name]
    if {[spef_design $partition_spef] ne $module} {
        error "$partition_spef describes [spef_design $partition_spef], not $module of $instance"
    }
    read_spef -path $instance $partition_spef
}

# Every driver with a load must have its parasitics, from one file or the
# other. Outputs left open (unused memory bits and flop outputs) have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "cannot read the parasitic annotation report"
}
set missing {}
foreach line [split $annotation \n] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing [get_full_name $pin]
    }
}
puts "parasitics: $listed unannotated drivers, [llength $missing] of them with a load"
if {[llength $missing]} { error "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]" }

# Early and late clock arrival at a rising edge, or nothing where none arrives
proc rise_arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e20} { return {} }
    }
    list $early $late
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Early and late means over a level's registers, with their count and the
# spread of their midway arrivals
proc register_arrivals {pins} {
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
        set pair [rise_arrivals $pin]
        if {![llength $pair]} continue
        lappend early [lindex $pair 0]
        lappend late [lindex $pair 1]
        lappend middle [mean $pair]
    }
    if {![llength $early]} { return {} }
    list [llength $pins] [llength $early] [ps [mean $early]] [ps [mean $late]] \
        [ps [tcl::mathfunc::min {*}$middle]] [ps [tcl::mathfunc::max {*}$middle]]
}

# Rising-edge registers of one level: a partition instance, the top without
# its partitions (top), or both levels (all). Memories are left out.
proc registers_of {level clock} {
    global instances
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set owner top
        foreach instance $instances {
            if {[string match $instance/* [get_full_name $pin]]} { set owner $instance }
        }
        if {$level eq "all" || $level eq $owner} { lappend found $pin }
    }
    return $found
}

# Top's own reference registers
# The top's port budgets count from the mean clock arrival at the top's
# registers. The partitions' registers are in this design too, so the
# constraints take the top register nearest the top's own mean, found here
# on the clocks alone before they are read.
source constraints/budgets.tcl
set top_clocks [expr {[llength $instances] ? [list link_clk [grade_budget link_period] fabric_clk 1250] : {}}]
foreach {clock period} $top_clocks {
    create_clock -name $clock -period $period [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
}
foreach {clock period} $top_clocks {
    set pins [registers_of top [get_clocks $clock]]
    set middles {}
    foreach pin $pins {
        set pair [rise_arrivals $pin]
        if {[llength $pair]} { lappend middles [list [get_full_name $pin] [mean $pair]] }
    }
    if {![llength $middles]} { error "no $clock arrival at the top's registers" }
    set top_mean [mean [lmap entry $middles { lindex $entry 1 }]]
    set nearest [lindex [lsort -real -index 1 [lmap entry $middles {
        list [lindex $entry 0] [expr {abs([lindex $entry 1] - $top_mean)}]
    }]] 0 0]
    set ::flat_reference($clock) $nearest
    puts [format "reference for %s: %s, top mean %.2f ps over %d registers" $clock $nearest $top_mean [llength $middles]]
}

# Constraints, with the clock trees propagated
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

emit session $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $top

# Whole design
emit section worst
set worst [worst_slack -$side]
emit worst [none_or_ps $worst]
set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap end $ends {
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}]]
set rank 0
foreach path [lrange $ranked 0 9] {
    lassign $path slack start finish
    emit path [incr rank] [ps $slack] $start $finish
}
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance} -digits 2 > $::env(FLAT_PATHS)

# Link clock arrival at each partition's clock pin and at its registers
emit section clock
set link_clock [get_clocks link_clk]
foreach level {all top} {
    set found [register_arrivals [registers_of $level $link_clock]]
    if {![llength $found]} { error "no link clock arrival at the registers ($level)" }
    emit registers $level {*}$found
}
foreach instance $instances {
    set at_pin [rise_arrivals [get_pins $instance/link_clk]]
    set found [register_arrivals [registers_of $instance $link_clock]]
    if {![llength $at_pin] || ![llength $found]} { error "$instance: no link clock arrival at its pin or registers" }
    emit clock $instance [ps [lindex $at_pin 0]] [ps [lindex $at_pin 1]] {*}$found
}

# Boundary paths by interface of the partition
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

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

# Latest (setup) or earliest (hold) data arrival over the pins, and the
# tightest required time: earliest for setup, latest for hold. A pin's
# required time is its arrival plus its slack, taken per transition.
proc pin_extremes {pins side} {
    set arrival ""
    set arrival_pin ""
    set required ""
    set required_pin ""
    set timed 0
    foreach pin $pins {
        set counted 0
        foreach edge {rise fall} {
            set at [get_property $pin arrival_${side}_$edge]
            if {![finite $at]} continue
            set counted 1
            if {$arrival eq "" || ($side eq "max" ? $at > $arrival : $at < $arrival)} {
                set arrival $at
                set arrival_pin [get_full_name $pin]
            }
            set slack [get_property $pin slack_${side}_$edge]
            if {![finite $slack]} continue
            set need [expr {$side eq "max" ? $at + $slack : $at - $slack}]
            if {$required eq "" || ($side eq "max" ? $need < $required : $need > $required)} {
                set required $need
                set required_pin [get_full_name $pin]
            }
        }
        incr timed $counted
    }
    list $arrival $arrival_pin $required $required_pin $timed
}

proc none_or_name {value} { expr {$value eq "" ? "none" : $value} }

if {[llength $instances]} { emit section boundary }
foreach instance $instances {
    foreach {interface direction patterns} $interfaces {
        set pins [get_pins -quiet [lmap pattern $patterns { string cat $instance/ $pattern }]]
        set wanted [expr {$direction eq "in" ? "input" : "output"}]
        foreach pin $pins {
            if {[get_property $pin direction] ne $wanted} { error "[get_full_name $pin] is not an $wanted" }
        }
        if {![llength $pins]} { error "$instance has no pins for $interface" }
        lassign [pin_extremes $pins $side] arrival arrival_pin required required_pin timed
        set slack ""
        set start ""
        set finish ""
        foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {$slack eq "" || [get_property $end slack] < $slack} {
                set slack [get_property $end slack]
                set start [get_full_name [get_property $end startpoint]]
                set finish [get_full_name [get_property $end endpoint]]
            }
        }
        emit boundary $instance $direction $interface [llength $pins] $timed \
            [none_or_ps $slack] [none_or_ps $arrival] [none_or_name $arrival_pin] \
            [none_or_ps $required] [none_or_name $required_pin] [none_or_name $start] [none_or_name $finish]
    }
}

# Paths that start and end inside one partition, or inside the whole design
# when it is timed alone
emit section internal
proc under {pins prefix} {
    if {$prefix eq ""} { return $pins }
    lmap pin $pins { if {![string match $prefix/* [get_full_name $pin]]} continue; set pin }
}
set starts [all_registers -clock_pins]
set finishes [concat [all_registers -data_pins] [all_registers -async_pins]]
foreach instance [expr {[llength $instances] ? $instances : [list ""]}] {
    set label [expr {$instance eq "" ? $top : $instance}]
    set ends [find_timing_paths -from [under $starts $instance] -to [under $finishes $instance] \
        -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "$label: no path inside" }
    set worst_end [lindex [lsort -real -index 0 [lmap end $ends {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }]] 0]
    set failing [find_timing_paths -from [under $starts $instance] -to [under $finishes $instance] \
        -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    emit internal $label [ps [lindex $worst_end 0]] [llength $failing] [lindex $worst_end 1] [lindex $worst_end 2]
}

emit end
close $out
file rename -force $::env(FLAT_OUT).part $::env(FLAT_OUT)
