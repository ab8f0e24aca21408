# Clock and scan connections of new registers

# Leaf nets of a clock's tree that reach registers without a clock gate,
# with the register clock pins on each
proc eco_clock_leaves {clock_port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $clock_port] getNet]]
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match SDFH* $cell] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                dict lappend leaves [$net getName] $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $leaves
}

# Each new register takes the leaf of the nearest register on the same
# clock, at most four new ones a leaf
proc eco_connect_clocks {registers clock_port} {
    set block [ord::get_db_block]
    set sinks {}
    dict for {net insts} [eco_clock_leaves $clock_port] {
        foreach inst $insts { lappend sinks [list $net {*}[eco_inst_center $inst]] }
    }
    set added {}
    foreach register $registers {
        lassign [eco_inst_center $register] x y
        set ranked [lsort -integer -index 0 [lmap sink $sinks {
            lassign $sink net sink_x sink_y
            list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $net
        }]]
        set chosen ""
        foreach entry $ranked {
            set net [lindex $entry 1]
            if {![dict exists $added $net] || [dict get $added $net] < 4} {
                set chosen $net
                break
            }
        }
        if {$chosen eq ""} { error "eco: no clock leaf for [$register getName]" }
        dict incr added $chosen
        [$register findITerm CLK] connect [$block findNet $chosen]
    }
    dict for {net count} $added { puts "eco: clock leaf $net takes $count new registers" }
}

# Scan flop that a net feeds through buffers and inverters, which the
# repairs put on some chain nets, or the scan output port
proc eco_chain_next {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$current getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $cell] && $pin eq "SI"} {
                lappend found [list flop $inst $iterm $current]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    if {[llength $found] != 1} { error "eco: chain forks or ends at [$net getName] ([llength $found] next)" }
    return [lindex $found 0]
}

proc eco_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
        set next [eco_chain_next $net]
        if {[lindex $next 0] eq "port"} break
        set flop [lindex $next 1]
        lappend flops $flop
        if {[llength $flops] > 100000} { error "eco: chain $index loops" }
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

proc eco_distance {a b} {
    lassign [eco_inst_center $a] ax ay
    lassign [eco_inst_center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# New registers join the chains of their clock nearest to them, so that the
# chains' lengths still differ by at most one. Each chain takes its share as
# one run, after the chain flop nearest to the run's middle, in the order of
# a nearest-neighbour walk from there.
proc eco_insert_in_chains {registers chain_ports} {
    set chains {}
    foreach port $chain_ports { dict set chains $port [eco_chain $port] }
    set total [expr {[llength $registers] + [tcl::mathop::+ {*}[lmap port $chain_ports { llength [dict get $chains $port] }]]}]
    set count [llength $chain_ports]
    set share {}
    foreach port $chain_ports {
        set want [expr {$total / $count}]
        dict set share $port [expr {max(0, $want - [llength [dict get $chains $port]])}]
    }
    set spare [expr {[llength $registers] - [tcl::mathop::+ {*}[dict values $share]]}]
    foreach port $chain_ports {
        if {$spare <= 0} break
        dict incr share $port
        incr spare -1
    }

    # Nearest chain flop of each chain, for each new register
    set ranked {}
    foreach register $registers {
        set gaps {}
        foreach port $chain_ports {
            set best 1e18
            foreach flop [dict get $chains $port] { set best [expr {min($best, [eco_distance $register $flop])}] }
            lappend gaps $best
        }
        lappend ranked [list $register [expr {[lindex $gaps 0] - [lindex $gaps end]}]]
    }
    set ranked [lsort -real -index 1 $ranked]
    set assigned {}
    set position 0
    foreach port $chain_ports {
        set take [dict get $share $port]
        dict set assigned $port [lmap entry [lrange $ranked $position [expr {$position + $take - 1}]] { lindex $entry 0 }]
        incr position $take
    }

    foreach port $chain_ports {
        set group [dict get $assigned $port]
        if {![llength $group]} continue
        set flops [dict get $chains $port]
        set xs [lmap register $group { lindex [eco_inst_center $register] 0 }]
        set ys [lmap register $group { lindex [eco_inst_center $register] 1 }]
        set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

        # Insertion point: the chain flop nearest to the run. The run goes in
        # at its successor's scan input, behind any buffers on the way.
        set after ""
        set best 1e18
        foreach flop [lrange $flops 0 end-1] {
            lassign [eco_inst_center $flop] x y
            set gap [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
            if {$gap < $best} {
                set best $gap
                set after $flop
            }
        }
        if {$after eq ""} { error "eco: no insertion point on chain $port" }
        lassign [eco_chain_next [[$after findITerm QN] getNet]] kind successor_inst successor feeding

        # Walk
        set order {}
        set current $after
        set left $group
        while {[llength $left]} {
            set nearest [lindex [lsort -integer -index 1 [lmap register $left { list $register [eco_distance $current $register] }]] 0 0]
            lappend order $nearest
            set left [lsearch -all -inline -not -exact $left $nearest]
            set current $nearest
        }

        set net $feeding
        $successor disconnect
        foreach register $order {
            [$register findITerm SI] connect $net
            set net [[$register findITerm QN] getNet]
        }
        $successor connect $net
        set enable [[[$after findITerm SE] getNet] getName]
        foreach register $order { [$register findITerm SE] connect [[ord::get_db_block] findNet $enable] }
        puts "eco: chain $port takes [llength $order] new registers after [$after getName]"
    }

    foreach port $chain_ports {
        set flops [eco_chain $port]
        puts "scan: chain $port holds [llength $flops] flops, ends at [[lindex $flops end] getName]"
    }
}

# Nets to route again: every net on a new cell, and what is left of the nets
# that lost a pin
proc eco_touched_nets {insts} {
    global eco_old_nets
    set block [ord::get_db_block]
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    foreach name $eco_old_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set nets $name $net }
    }
    return [dict values $nets]
}
