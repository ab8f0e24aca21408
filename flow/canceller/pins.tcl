# Top pins by edge: AFE south under its partition, adapter north, AHB and scan west

set build $::env(CANCELLER_BUILD)
source flow/common/libraries.tcl
source_grade_settings canceller
read_db $build/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Supply straps at the north and south edges
# The M5 straps of the grid run out to both edges, so no M5 pin may stand on
# one or within a spacing of it. Each strap's x range, widened by 0.1 um, is
# kept from the pins.
set north_straps {}
set south_straps {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            set range [list [expr {[$box xMin] / double($dbu) - 0.1}] [expr {[$box xMax] / double($dbu) + 0.1}]]
            if {[$box yMax] >= [$die yMax] - $dbu} { lappend north_straps $range }
            if {[$box yMin] <= [$die yMin] + $dbu} { lappend south_straps $range }
        }
    }
}
puts "[llength $north_straps] straps reach the north edge, [llength $south_straps] the south edge"

# A grade that keeps the released pins takes every pin's layer and shape from
# the released top's layout, and places nothing itself
if {[info exists frozen_pins_def]} {
    # Signal pins of the released DEF: one port each, in orientation N
    set channel [open $frozen_pins_def]
    set released {}
    set in_pins 0
    while {[gets $channel line] >= 0} {
        if {!$in_pins} {
            if {[regexp {^PINS } $line]} { set in_pins 1 }
            continue
        }
        if {[regexp {^END PINS} $line]} break
        if {[regexp {^\s*- (\S+) } $line -> name]} { set current $name; continue }
        if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            set shape($current) [list $layer $x1 $y1 $x2 $y2]
        }
        if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status px py orientation]} {
            if {[info exists shape($current)] && ![dict exists $released $current]} {
                if {$orientation ne "N"} { error "pin $current of $frozen_pins_def is in $orientation" }
                dict set released $current [list {*}$shape($current) $px $py]
            }
        }
    }
    close $channel
    if {!$in_pins} { error "$frozen_pins_def has no PINS section" }
    set copied 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $released $name]} { error "pin $name is not in $frozen_pins_def" }
        lassign [dict get $released $name] layer x1 y1 x2 y2 px py
        set x [expr {($px + ($x1 + $x2) / 2.0) / $dbu}]
        set y [expr {($py + ($y1 + $y2) / 2.0) / $dbu}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
        incr copied
    }
    puts "$copied pins placed as in $frozen_pins_def"
    write_db $build/3_pins.odb
    exit
}

# South edge, AFE
# Each sample and symbol port sits below the partition pin that it feeds, on
# that pin's layer, so the top wire is one vertical segment across the south
# channel. Where that x lies on a supply strap, the port moves sideways by
# whole M5 tracks to the nearest free place, and its wire gets a short jog.
set south_taken {}
proc free_south_x {x width} {
    for {set step 0} {$step <= 40} {incr step} {
        foreach candidate [list [expr {$x + $step * 0.048}] [expr {$x - $step * 0.048}]] {
            set clear 1
            foreach range $::south_straps {
                if {$candidate + $width / 2 > [lindex $range 0] && $candidate - $width / 2 < [lindex $range 1]} { set clear 0 }
            }
            foreach other $::south_taken {
                if {abs($candidate - $other) < 0.2} { set clear 0 }
            }
            if {$clear} {
                lappend ::south_taken $candidate
                return $candidate
            }
        }
    }
    error [format "no free place on the south edge near x %.3f" $x]
}

set placed 0
set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match afe_* $name]} continue
    set partition_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "lane_group"} { set partition_pin $iterm }
    }
    if {$partition_pin eq ""} { error "$name reaches no partition pin" }
    set box [$partition_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set layer [[lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set x [free_south_x $pin_x $width]
    if {abs($x - $pin_x) > 1e-6} { incr moved }
    place_pin -pin_name $name -layer [$layer getName] -location [list $x 0.15] -pin_size [list $width 0.3]
    incr placed
}
puts "$placed AFE pins placed under their partitions, $moved of them moved off a supply strap"

# South edge, link clock and reset
# Both enter at the middle of the channel between u_group1 and u_group2, where
# the clock trunk climbs to the north band.
set west_box [[$block findInst u_group1] getBBox]
set east_box [[$block findInst u_group2] getBBox]
set middle [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
set middle [expr {round(($middle - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name link_clk -layer M5 -location [list [free_south_x $middle 0.024] 0.15] -pin_size {0.024 0.3}
place_pin -pin_name link_rst_n -layer M5 -location [list [free_south_x [expr {$middle - 1.92}] 0.024] 0.15] -pin_size {0.024 0.3}

# North edge, adapter
# Centred over the partition row, above the encoder and the deskew.
set adapter_pins {}
foreach bterm [$block getBTerms] {
    if {[string match adapter_* [$bterm getName]]} { lappend adapter_pins [$bterm getName] }
}
set_io_pin_constraint -pin_names $adapter_pins \
    -region [format "top:%.3f-%.3f" [expr {$die_width / 4}] [expr {3 * $die_width / 4}]]

# West edge, AHB-Lite and scan
# The north band only, beside the fabric logic and the capture memories: the
# AHB port and fabric clock and reset in its upper part, the scan chains below.
set row_top [expr {[$west_box yMax] / double($dbu)}]
set split [expr {$row_top + ($die_height - $row_top) / 3}]
set ahb_pins {fabric_clk fabric_rst_n}
set scan_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ahb_* $name]} { lappend ahb_pins $name }
    if {[string match scan_* $name]} { lappend scan_pins $name }
}
set_io_pin_constraint -pin_names $ahb_pins -region [format "left:%.3f-%.3f" $split [expr {$die_height - 2}]]
set_io_pin_constraint -pin_names $scan_pins -region [format "left:%.3f-%.3f" [expr {$row_top + 2}] $split]

set excluded {}
foreach range $north_straps { lappend excluded -exclude [format "top:%.3f-%.3f" {*}$range] }
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 {*}$excluded

write_db $build/3_pins.odb
