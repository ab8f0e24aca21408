# First places of new cells, before the legalizer

proc eco_inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Other instances on a cell's signal nets. Wide nets (the scan enable, a
# clock) say nothing about where a cell belongs.
proc eco_neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 24} continue
        foreach other $pins {
            set neighbour [$other getInst]
            if {$neighbour ne $inst} { lappend found $neighbour }
        }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                set box [$pin getBBox]
                lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return $found
}

proc eco_seed_positions {insts} {
    set new {}
    foreach inst $insts { dict set new [$inst getName] 1 }
    set places {}
    for {set round 0} {$round < 6} {incr round} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach neighbour [eco_neighbours $inst] {
                if {[llength $neighbour] == 2} {
                    lassign $neighbour x y
                } elseif {[dict exists $new [$neighbour getName]]} {
                    if {![dict exists $places [$neighbour getName]]} continue
                    lassign [dict get $places [$neighbour getName]] x y
                } elseif {[$neighbour isPlaced]} {
                    lassign [eco_inst_center $neighbour] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
            if {[llength $xs]} {
                dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            }
        }
    }
    foreach inst $insts {
        if {![dict exists $places [$inst getName]]} { error "eco: no place found for [$inst getName]" }
        lassign [dict get $places [$inst getName]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
