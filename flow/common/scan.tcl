# Scan flop swap and chain stitching by location, for both levels

proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Every DFFHQNxN becomes SDFHxN of the same flavour, with its enable on the
# scan enable port. Both hold the complement of D on QN, so the function is
# unchanged while the enable is low.
proc swap_scan_flops {scan_enable_port exclude} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_term [$block findBTerm $scan_enable_port]
    if {$enable_term eq "NULL"} { error "swap_scan_flops: no port $scan_enable_port" }
    set enable_net [$enable_term getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $scan_enable_port]
        $enable_term connect $enable_net
    }
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} continue
        set name [$inst getName]
        if {[scan_excluded $name $exclude]} {
            incr kept
            continue
        }
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} { error "swap_scan_flops: no scan twin for $master" }
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH, $kept left off the chains"
    return $swapped
}

proc instance_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops into a U: south along the west half of their strip, north
# along the east half, so that each chain starts and ends at the north edge.
proc order_strip {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $by_x $half end]]
    concat $down $up
}

# Stitches the scan flops into equal chains, one strip of the core each from
# west to east. Chain i runs from port scan_in[i] to scan_out[i]. A level with
# chains in several clock domains passes each domain's flops as candidates,
# and the port index of its first chain.
proc stitch_scan_chains {chains scan_in_port scan_out_port exclude {candidates {}} {first_port 0}} {
    set block [ord::get_db_block]
    if {![llength $candidates]} { set candidates [$block getInsts] }
    set flops {}
    foreach inst $candidates {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[scan_excluded [$inst getName] $exclude]} continue
        lappend flops [list $inst {*}[instance_center $inst]]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    if {$count < $chains} { error "stitch_scan_chains: only $count scan flops" }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set order [order_strip [lrange $flops $first $last]]

        # A level may ask that no chain end on a flop without a reset, so
        # that its scan_out is known after reset in functional mode: the last
        # flop that has one then moves to the end.
        if {[info exists ::scan_end_on_reset] && $::scan_end_on_reset && ![flop_has_reset [lindex $order end 0]]} {
            for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                if {[flop_has_reset [lindex $order $index 0]]} break
            }
            if {$index < 0} { error "stitch_scan_chains: no flop of chain $chain has a reset" }
            set moved [lindex $order $index]
            set order [concat [lreplace $order $index $index] [list $moved]]
            puts "scan: chain [expr {$first_port + $chain}] ends at [[lindex $moved 0] getName], moved from place $index, which has a reset"
        }

        set port [expr {$first_port + $chain}]
        set in_term [$block findBTerm "$scan_in_port\[$port\]"]
        set out_term [$block findBTerm "$scan_out_port\[$port\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} { error "stitch_scan_chains: no port for chain $port" }

        set in_net [$in_term getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "$scan_in_port\[$port\]"]
            $in_term connect $in_net
        }
        set previous $in_net
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The RTL ties the output low until now: drop the tie and its net.
        # A tie net that still feeds other logic stays, but it loses the
        # port's name, which it took when synthesis's buffer was removed and
        # which a reader of the DEF would join to the port again.
        set tied [$out_term getNet]
        $out_term disconnect
        if {$tied ne "NULL"} {
            set tied_name [$tied getName]
            release_tie_net $tied
            set left [$block findNet $tied_name]
            if {$left ne "NULL" && $tied_name eq [$out_term getName]} {
                $left rename "tie_[regsub -all {[^A-Za-z0-9]} $tied_name _]"
            }
        }
        $out_term connect $previous
        puts "scan: chain $port holds [llength $order] flops, ends at [[lindex $order end 0] getName]"
    }
}

# A flop with a reset, by the name that synthesis gives its register: the
# cell type after the last $ names a reset value (0 or 1) after the clock
# and reset polarities, as in $_SDFF_PP0_ or $_DFF_PN0_
proc flop_has_reset {inst} {
    regexp {\$_[A-Z]+_[PN]+[01][PN]?_$} [$inst getName]
}

# Removes a constant net that no longer reaches anything, with its driver
proc release_tie_net {net} {
    if {[llength [$net getBTerms]]} return
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { lappend loads $iterm }
    }
    if {[llength $loads]} return
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs { release_tie_net $input }
    }
    odb::dbNet_destroy $net
}
