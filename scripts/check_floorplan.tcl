# Holds the partition's layout and flow settings to the floorplan and scan targets.
# Run in openroad from the project's root. FLOORPLAN_START_DEF is the floorplan
# after the scan swap, FLOORPLAN_DEF a placement after stitching.

source flow/lane_group/config.tcl

# Targets of the plan
set target_utilization_pct 52.0
set target_aspect 1.5
set target_keepout_um 10.0
set target_chains 4
set target_top_layer M6
set target_supply_layer M6
set target_macro fakeregfile_128x64
set target_macro_orientation R0

set start_def $build_dir/scan.def
set placed_def $build_dir/global.def
if {[info exists ::env(FLOORPLAN_START_DEF)]} { set start_def $::env(FLOORPLAN_START_DEF) }
if {[info exists ::env(FLOORPLAN_DEF)]} { set placed_def $::env(FLOORPLAN_DEF) }

# A miss that stands listed in signoff/pending, under floorplan_NAME, is
# reported as open; a listed item that passes fails, so that its row goes
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(floorplan_\S+)\s+(.*)$} $line -> key reason]} { dict set pending $key $reason }
    }
    close $channel
}
set failures 0
set open_items 0
proc verdict {name ok detail} {
    global failures open_items pending
    set key floorplan_$name
    if {[dict exists $pending $key]} {
        if {$ok} {
            puts "FAIL $name: $detail, and signoff/pending still lists $key"
            incr failures
        } else {
            puts "OPEN $name: $detail; listed in signoff/pending: [dict get $pending $key]"
            incr open_items
        }
        return
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr failures }
}

# Each DEF in a database of its own
proc load_def {path} {
    set kit $::env(FLOW_HOME)/platforms/asap7/lef
    set db [odb::dbDatabase_create]
    odb::read_lef $db $kit/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} { odb::read_lef $db $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    odb::read_lef $db $kit/fakeregfile_128x64.lef
    odb::read_def [$db getTech] $path
    [$db getChip] getBlock
}

proc um {block value} { expr {double($value) / [$block getDbUnitsPerMicron]} }

# Utilization at the floorplan, scan flops included
set block [load_def $start_def]
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization_pct) <= $utilization_tolerance}] \
    [format "%.1f%% of a %.1f um2 core at the floorplan, target %.1f%% within %.1f" \
        $utilization $core_area $target_utilization_pct $utilization_tolerance]

# The rest on the placement
set block [load_def $placed_def]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um $block [$die dx]]
set height [um $block [$die dy]]
verdict aspect [expr {abs($height / $width - $target_aspect) <= 0.01}] \
    [format "die %.3f x %.3f um, 1:%.3f" $width $height [expr {$height / $width}]]

# The core stays the derived one exactly (review G1)
set sites [expr {round([um $block [$core dx]] / 0.054)}]
set rows [expr {round([um $block [$core dy]] / 0.27)}]
verdict core [expr {$sites == $fixed_core_sites && $rows == $fixed_core_rows}] \
    [format "core %d sites x %d rows, derived %d x %d" $sites $rows $fixed_core_sites $fixed_core_rows]

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict macro_count [expr {[llength $macros] == 2 && [llength [lsearch -all -not -inline \
    [lmap macro $macros { [$macro getMaster] getName }] $target_macro]] == 0}] \
    "[llength $macros] macros: [lmap macro $macros { [$macro getMaster] getName }]"
set orientations [lmap macro $macros { $macro getOrient }]
verdict macro_orientation [expr {[lsort -unique $orientations] eq $target_macro_orientation}] \
    "orientations $orientations, pins to the west facing the logic"
set flush_east [lmap macro $macros { expr {[[$macro getBBox] xMax] == [$core xMax]} }]
set highest [lindex [lsort -integer -decreasing [lmap macro $macros { [$macro getBBox] yMax }]] 0]
set lowest [lindex [lsort -integer [lmap macro $macros { [$macro getBBox] yMin }]] 0]
set stack_limit [expr {2 * [[[lindex $macros 0] getMaster] getHeight] + 2 * [$block getDbUnitsPerMicron] * $macro_gap}]
# The stack may start up to one M4 track below the core top, where its pins
# meet the tracks
set track_step [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
verdict macro_flush [expr {"0" ni $flush_east && [$core yMax] - $highest < $track_step && $highest - $lowest <= $stack_limit}] \
    [format "east edges flush %s, stack from %.3f to %.3f um under a core top of %.3f um" \
        $flush_east [um $block $lowest] [um $block $highest] [um $block [$core yMax]]]

# Pins: edges, layers, order under the AFE slice and the north keep-outs
set edge_faults {}
set keepout_faults {}
set order_faults {}
set clock_x ""
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend edge_faults "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um $block [expr {([$box xMin] + [$box xMax]) / 2}]]
    set south [expr {[$box yMin] == [$die yMin]}]
    set north [expr {[$box yMax] == [$die yMax]}]
    if {[string match afe_* $name]} {
        if {!$south} { lappend edge_faults "$name off the south edge" }
        if {[regexp {^afe_rx_sample\[(\d+)\]$} $name -> bit]} {
            set wire [expr {($bit / 6) % 4}]
        } elseif {[regexp {^afe_tx_symbol\[(\d+)\]$} $name -> bit]} {
            set wire [expr {($bit / 2) % 4}]
        }
        if {$x < $wire * $width / 4 - 1.0 || $x > ($wire + 1) * $width / 4 + 1.0} {
            lappend order_faults [format "%s of wire %d at x %.3f" $name $wire $x]
        }
    } else {
        if {!$north} { lappend edge_faults "$name off the north edge" }
        if {$x < $target_keepout_um || $x > $width - $target_keepout_um} {
            lappend keepout_faults [format "%s at x %.3f" $name $x]
        }
    }
    if {$layer ne $vertical_pin_layer} { lappend edge_faults "$name on $layer" }
    if {$name eq $clock_port} { set clock_x $x }
}
verdict pin_edges [expr {![llength $edge_faults]}] \
    [expr {[llength $edge_faults] ? [join [lrange $edge_faults 0 9] ", "] : "afe_ south, the rest north, all on $vertical_pin_layer"}]
verdict pin_order [expr {![llength $order_faults]}] \
    [expr {[llength $order_faults] ? [join [lrange $order_faults 0 9] ", "] : "each wire's afe_ pins in its quarter of the south edge"}]
verdict pin_keepout [expr {![llength $keepout_faults]}] \
    [expr {[llength $keepout_faults] ? [join [lrange $keepout_faults 0 9] ", "] : "north pins clear of $target_keepout_um um at each end"}]
verdict clock_pin [expr {$clock_x ne "" && abs($clock_x - $width / 2) <= 0.5}] \
    "$clock_port at x [expr {$clock_x eq "" ? "none" : [format %.3f $clock_x]}], middle [format %.3f [expr {$width / 2}]]"

# Scan chains, traced from each scan_in through buffers and inverters
proc chain_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} { lappend found [list port [$term getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

set chain_faults {}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no input"
        continue
    }
    set net [$in_term getNet]
    set length 0
    set last ""
    while 1 {
        set loads [chain_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] > 1} {
            lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "its input" : [$last getName]}]"
            break
        }
        if {[llength $flops] == 1} {
            set flop [lindex $flops 0 1]
            if {[dict exists $on_chain $flop]} {
                lappend chain_faults "chain $chain meets [$flop getName] a second time"
                break
            }
            dict set on_chain $flop $chain
            incr length
            set last $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend chain_faults "chain $chain stops at [$flop getName]"
                break
            }
            continue
        }
        if {"$scan_out_port\[$chain\]" ni [lmap port $ports { lindex $port 1 }]} {
            lappend chain_faults "chain $chain ends at [expr {$last eq "" ? "its input" : [$last getName]}] without reaching $scan_out_port\[$chain\]"
        }
        break
    }
    lappend lengths $length
}
set scan_flops 0
set missed {}
set synchronizers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded && [dict exists $on_chain $inst]} { lappend synchronizers $name }
    if {![string match SDFH* [[$inst getMaster] getName]] || $excluded} continue
    incr scan_flops
    if {![dict exists $on_chain $inst]} { lappend missed $name }
}
if {[llength $missed]} { lappend chain_faults "[llength $missed] scan flops on no chain, such as [lindex $missed 0]" }
if {[llength $synchronizers]} { lappend chain_faults "synchronizer stages on a chain: [lrange $synchronizers 0 4]" }
if {[llength $lengths] == $target_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend chain_faults "unbalanced chains: $lengths"
}
verdict scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join $chain_faults ", "] : "$target_chains chains of $lengths flops, $scan_flops scan flops in all"}]

# Layers: signals and supply pins no higher than M6, and the flow set so
set tech [$block getTech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high "[$net getName] on [$layer getName]" }
        }
    }
}
set supply_layers {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict routing_layers [expr {$max_signal_layer eq $target_top_layer && ![llength $high]}] \
    "flow signals $min_signal_layer-$max_signal_layer, grid up to [expr {[llength $high] ? [lindex $high 0] : $target_top_layer}]"
verdict supply_pins [expr {$supply_layers eq $target_supply_layer && $supply_pin_layer eq $target_supply_layer}] \
    "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}]"

# Flow settings against the targets
verdict settings [expr {$target_utilization == $target_utilization_pct && $outline_aspect == $target_aspect \
        && $pin_keepout >= $target_keepout_um && $scan_chains == $target_chains && $macro_master eq $target_macro \
        && $macro_orientation eq $target_macro_orientation}] \
    "utilization $target_utilization, aspect $outline_aspect, keep-out $pin_keepout um, $scan_chains chains, $macro_master $macro_orientation"

if {$failures} { error "floorplan check: $failures failed" }
if {$open_items} {
    puts "floorplan check: passed but for $open_items open in signoff/pending"
} else {
    puts "floorplan check: all passed"
}
