# Placement reports shared by both levels

proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        lappend cells $inst
    }
    return $cells
}

# Cell count of each threshold flavour, taps left out
proc vt_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [standard_cells] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc slvt_share {} {
    set counts [vt_counts]
    expr {100.0 * [dict get $counts SL] / max(1, [tcl::mathop::+ {*}[dict values $counts]])}
}

proc vt_share_text {} {
    set counts [vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set text ""
    foreach {flavour label} {R RVT L LVT SL SLVT} {
        append text [format "%-5s %7d cells  %5.1f%%\n" $label [dict get $counts $flavour] \
            [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
    }
    append text [format "total %7d cells\n" $total]
    return $text
}

# Standard cells, taps and macros over the core; filler cells left out
proc core_utilization_text {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
    }
    format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
        $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

proc slack_summary_text {} {
    set text [format "setup WNS %.1f ps, TNS %.1f ps\n" [worst_slack -max] [total_negative_slack -max]]
    append text [format "hold worst %.1f ps, TNS %.1f ps\n" [worst_slack -min] [total_negative_slack -min]]
}
