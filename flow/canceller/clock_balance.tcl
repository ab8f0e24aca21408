# Top clock balance on the routed and extracted top

set build $::env(CANCELLER_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $build/7_route.odb
source flow/common/libraries.tcl
source flow/common/parasitics.tcl
source flow/common/reports.tcl
read_kit_corners {SS FF}
read_liberty -corner ss $::env(LANE_GROUP_TREE_LIB)
read_liberty -corner ff $::env(LANE_GROUP_FAST_LIB)
source $platform_dir/setRC.tcl
read_routed_parasitics $build/7_route.spef
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(CANCELLER_SDC)
set_propagated_clock [all_clocks]

proc read_figure {file} {
    set channel [open $file]
    set value [string trim [read $channel]]
    close $channel
    if {![string is double -strict $value]} { error "$file holds no number" }
    return $value
}

# Midway rising link_clk arrival at a pin, in one scene
proc rising_latency {pin_name scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin_name]]
    set head "(link_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising link_clk arrival at $pin_name in $scene"
    }
    expr {($early + $late) / 2}
}

proc pin_mean {scene} {
    set arrivals [lmap name {u_group0 u_group1 u_group2 u_group3} { rising_latency $name/link_clk $scene }]
    expr {[tcl::mathop::+ {*}$arrivals] / 4.0}
}

proc chain_end {scene} { rising_latency clock_top/Y $scene }

# The lead that each corner needs: the partition's own insertion delay, from
# its views
set scenes {ss ff}
set aim(ss) [read_figure $::env(PARTITION_INSERTION_FILE)]
set aim(ff) [read_figure $::env(PARTITION_INSERTION_FF_FILE)]

# Lead as routed
# Every top register hangs behind clock_top, so the delay chain ahead of it
# moves them all by the same amount, and only its end needs timing per trial.
foreach scene $scenes {
    set top_mean($scene) [mean_clock_arrival link_clk $scene]
    set pins($scene) [pin_mean $scene]
    set miss($scene) [expr {$top_mean($scene) - $pins($scene) - $aim($scene)}]
}
set report_text ""
foreach scene $scenes {
    append report_text [format "%s: top registers %.1f ps, partition pins %.1f ps, lead %.1f ps, aim %.1f ps, off by %+.1f ps\n" \
        $scene $top_mean($scene) $pins($scene) [expr {$top_mean($scene) - $pins($scene)}] $aim($scene) $miss($scene)]
}

# Threshold flavours of the chain
# A flavour swap keeps the footprint and the pins, so no wire moves. LVT is
# the chain's own flavour; RVT slows a buffer more at SS than at FF and SLVT
# speeds it up, so the chain can hold the lead at both corners together.
set chain [lsort [lmap cell [get_cells {clock_delay* clock_top}] { get_full_name $cell }]]
foreach name $chain { unset_dont_touch [get_cells $name] }
proc flavoured {master flavour} { regsub {_[A-Z]+$} $master "_$flavour" }
set flavours {L R SL}
foreach scene $scenes { set base($scene) [chain_end $scene] }
foreach name $chain {
    set master [get_property [get_cells $name] ref_name]
    set original($name) $master
    foreach flavour $flavours {
        if {![replace_cell $name [flavoured $master $flavour]]} { error "cannot make $name $flavour" }
        foreach scene $scenes { set shift($name,$flavour,$scene) [expr {[chain_end $scene] - $base($scene)}] }
    }
    replace_cell $name $master
}

# Every combination, on the sum of single shifts. The smallest miss at the
# worse corner wins, but a swap must gain more than 1 ps, since the sum of
# single shifts is good to about half a picosecond.
set best {}
set combinations {{}}
foreach name $chain {
    set longer {}
    foreach combination $combinations {
        foreach flavour $flavours { lappend longer [concat $combination [list $flavour]] }
    }
    set combinations $longer
}
foreach combination $combinations {
    set worst 0.0
    foreach scene $scenes {
        set total $miss($scene)
        foreach name $chain flavour $combination {
            set total [expr {$total + $shift($name,$flavour,$scene) - $shift($name,[regsub {.*_} $original($name) {}],$scene)}]
        }
        set worst [expr {max($worst, abs($total))}]
    }
    set swaps 0
    foreach name $chain flavour $combination {
        if {"_$flavour" ne [regexp -inline {_[A-Z]+$} $original($name)]} { incr swaps }
    }
    set score [list $worst $swaps]
    if {![llength $best] || [lindex $score 0] < [lindex $best 0] - 1.0 ||
        (abs([lindex $score 0] - [lindex $best 0]) <= 1.0 && $swaps < [lindex $best 1])} {
        set best [list $worst $swaps $combination]
    }
}
foreach name $chain flavour [lindex $best 2] {
    set master [flavoured $original($name) $flavour]
    if {$master ne $original($name)} {
        replace_cell $name $master
        append report_text "$name: $original($name) to $master\n"
    }
}
foreach name $chain { set_dont_touch [get_cells $name] }

# Lead as balanced, measured again over every register
foreach scene $scenes {
    set top_mean($scene) [mean_clock_arrival link_clk $scene]
    set pins($scene) [pin_mean $scene]
    append report_text [format "balanced %s: top registers %.1f ps, partition pins %.1f ps, lead %.1f ps, off by %+.1f ps\n" \
        $scene $top_mean($scene) $pins($scene) [expr {$top_mean($scene) - $pins($scene)}] \
        [expr {$top_mean($scene) - $pins($scene) - $aim($scene)}]]
}
append report_text [slack_summary_text]
set report [open $reports/7_clock_balance.rpt w]
puts $report $report_text
close $report
puts $report_text

write_db $build/7_balance.odb
