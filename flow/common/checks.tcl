# Checks that stop the flow in CI, shared by both levels

# Reads constraints with every object query held to match something: each
# pattern of get_ports, get_pins, get_cells, get_nets, get_clocks and
# get_lib_cells is tried alone, and one that matches nothing is listed.
proc read_sdc_strictly {file} {
    set ::strict_sdc_misses {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_original_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set patterns {}
            set options {}
            set quiet 0
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {$word eq "-quiet"} {
                    set quiet 1
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {!$quiet} {
                foreach pattern $patterns {
                    if {![llength [::strict_original_QUERY -quiet {*}$options $pattern]]} {
                        lappend ::strict_sdc_misses "QUERY $pattern"
                    }
                }
            }
            uplevel 1 [list ::strict_original_QUERY {*}$args]
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_original_$query ::$query
    }
    if {$status} { error $message }
    return $::strict_sdc_misses
}

# check_setup must find nothing: no unconstrained endpoint, port without a
# delay, unclocked register or loop
proc constraint_gaps {report} {
    check_setup -verbose > $report
    set channel [open $report]
    set gaps [regexp -all -line {^Warning} [read $channel]]
    close $channel
    return $gaps
}

proc box_text {box} {
    format "(%.3f %.3f) (%.3f %.3f)" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

proc boxes_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Every macro placed and fixed, inside the core, on the manufacturing grid,
# and clear of the other macros and of the rows
proc macro_faults {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$macro getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name at [box_text $box] leaves the core [box_text $core]"
        }
        lassign [$macro getLocation] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach other $macros {
            if {$other ne $macro && [boxes_overlap $box [$other getBBox]]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        foreach row [$block getRows] {
            if {[boxes_overlap $box [$row getBBox]]} { lappend faults "$name covers row [$row getName]" }
        }
    }
    if {![llength $macros]} { lappend faults "no macro found" }
    return $faults
}

# Every supply pin of every instance on a supply net, and the grid of both
# nets whole. Cells meet the rails only once legalized, so the grid is checked
# as at the floorplan.
proc supply_faults {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "$net: $message" }
    }
    return $faults
}

# Memory checks derated both ways
# A memory with a typical view only carries the constraints' derate on its
# setup checks (late) and on its hold checks (early). Each check at every
# timed input of every instance of MASTER is taken as the constraints stand
# and again with that memory's check derate set to 1, and must grow by FACTOR.
proc memory_check_derate_faults {master factor} {
    set faults {}
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "direction == input"]
    foreach {check path_delay early_late} {setup max -late hold min -early} {
        set derated {}
        foreach pin $pins {
            set path_end [lindex [find_timing_paths -path_delay $path_delay -to $pin] 0]
            if {$path_end ne ""} { dict set derated [get_full_name $pin] [$path_end margin] }
        }
        if {![dict size $derated]} {
            lappend faults "no $check check at any input of $master"
            continue
        }
        set_timing_derate $early_late 1.0 -cell_check [get_lib_cells */$master]
        set wrong 0
        foreach pin $pins {
            set name [get_full_name $pin]
            if {![dict exists $derated $name]} continue
            set plain [[lindex [find_timing_paths -path_delay $path_delay -to $pin] 0] margin]
            set margin [dict get $derated $name]
            if {$plain != 0.0 && abs($margin - $factor * $plain) <= 1e-13} continue
            if {[incr wrong] <= 3} {
                lappend faults [format "%s check at %s is %.2f ps against %.2f ps in its view, not %.2f times" \
                    $check $name [expr {$margin * 1e12}] [expr {$plain * 1e12}] $factor]
            }
        }
        if {$wrong > 3} { lappend faults "$check checks at [expr {$wrong - 3}] more inputs of $master as wrong" }
        puts [format "memory derate: %s checks at %d inputs of %s, %d not derated by %.2f" \
            $check [dict size $derated] $master $wrong $factor]
    }
    return $faults
}
