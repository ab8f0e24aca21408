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

# Threshold flavours of the chain and of the partition branches
# A flavour swap keeps the footprint and the pins, so no wire moves. The chain
# ahead of the top's registers sets the lead. The branch buffers to the four
# partition pins set the copies' spread, which the routes leave uneven: in
# one run the west pair came 9 ps after the east pair at SS. RVT slows a
# buffer more at SS than at FF and SLVT speeds it up, so the cells together
# can hold every copy's lead at both corners.
set chain [lsort [lmap cell [get_cells {clock_delay* clock_top}] { get_full_name $cell }]]
set branches {clock_west clock_east clock_leaf0 clock_leaf1 clock_leaf2 clock_leaf3}
set cells [concat $chain $branches]
set copies {u_group0 u_group1 u_group2 u_group3}
set points [concat clock_top/Y [lmap copy $copies { string cat $copy /link_clk }]]
foreach name $cells { unset_dont_touch [get_cells $name] }
proc flavoured {master flavour} { regsub {_[A-Z]+$} $master "_$flavour" }
set flavours {L R SL}
foreach scene $scenes {
    foreach point $points { set base($point,$scene) [rising_latency $point $scene] }
}

# Shift of each point for each single swap
foreach name $cells {
    set master [get_property [get_cells $name] ref_name]
    set original($name) $master
    foreach flavour $flavours {
        if {![replace_cell $name [flavoured $master $flavour]]} { error "cannot make $name $flavour" }
        set delta($name,$flavour) {}
        foreach scene $scenes {
            foreach point $points {
                lappend delta($name,$flavour) [expr {[rising_latency $point $scene] - $base($point,$scene)}]
            }
        }
    }
    replace_cell $name $master
    set own [regsub {.*_} $master {}]
    foreach flavour $flavours {
        set delta($name,$flavour) [lmap value $delta($name,$flavour) own_value $delta($name,$own) { expr {$value - $own_value} }]
    }
}

# Each copy's lead miss, from the sums of single shifts: the top's registers
# move with the chain's end, and each copy with its own pin
set offsets {}
foreach scene $scenes {
    foreach point $points {
        if {$point eq "clock_top/Y"} {
            lappend offsets $top_mean($scene)
        } else {
            lappend offsets [expr {-$base($point,$scene) - $aim($scene)}]
        }
    }
}
proc copy_misses {offsets shifts} {
    set misses {}
    set count [expr {[llength $offsets] / 2}]
    foreach first [list 0 $count] {
        set top [expr {[lindex $offsets $first] + [lindex $shifts $first]}]
        for {set index [expr {$first + 1}]} {$index < $first + $count} {incr index} {
            lappend misses [expr {$top + [lindex $offsets $index] - [lindex $shifts $index]}]
        }
    }
    return $misses
}

# Every combination. The smallest worst miss over copies and corners wins, but
# a swap must gain more than 1 ps, since the sum of single shifts is good to
# about half a picosecond.
proc search {cells shifts swaps chosen} {
    global best delta flavours original offsets
    if {![llength $cells]} {
        set worst [tcl::mathfunc::max {*}[lmap miss [copy_misses $offsets $shifts] { expr {abs($miss)} }]]
        if {![llength $best] || $worst < [lindex $best 0] - 1.0 ||
            ($worst <= [lindex $best 0] + 1.0 && $swaps < [lindex $best 1])} {
            set best [list $worst $swaps $chosen]
        }
        return
    }
    set name [lindex $cells 0]
    set own [regsub {.*_} $original($name) {}]
    foreach flavour $flavours {
        set sum [lmap value $shifts change $delta($name,$flavour) { expr {$value + $change} }]
        search [lrange $cells 1 end] $sum [expr {$swaps + ($flavour ne $own)}] [concat $chosen [list $flavour]]
    }
}
set best {}
search $cells [lmap value $offsets { expr {0.0} }] 0 {}
foreach name $cells flavour [lindex $best 2] {
    set master [flavoured $original($name) $flavour]
    if {$master ne $original($name)} {
        replace_cell $name $master
        append report_text "$name: $original($name) to $master\n"
    }
}
foreach name $cells { set_dont_touch [get_cells $name] }

# Each copy's lead as balanced
foreach scene $scenes {
    set top_now [mean_clock_arrival link_clk $scene]
    foreach copy $copies {
        set pin [rising_latency $copy/link_clk $scene]
        append report_text [format "balanced %s %s: lead %.1f ps, off by %+.1f ps\n" \
            $scene $copy [expr {$top_now - $pin}] [expr {$top_now - $pin - $aim($scene)}]]
    }
}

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
