# Top pins: AFE south under its partition, the rest as frozen

set build $::env(CANCELLER_BUILD)
source flow/common/libraries.tcl
source_grade_settings canceller
read_db $build/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Supply straps at the south edge
# The M5 straps of the grid run out to the edge, so no M5 pin may stand on
# one or within a spacing of it. Each strap's x range, widened by 0.1 um, is
# kept from the pins.
set south_straps {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {[$box yMin] > [$die yMin] + $dbu} continue
            lappend south_straps [list [expr {[$box xMin] / double($dbu) - 0.1}] [expr {[$box xMax] / double($dbu) + 0.1}]]
        }
    }
}
puts "[llength $south_straps] straps reach the south edge"

# Frozen pins
# Chip integration places the top with its pins and bumps as released, so
# every pin keeps the layer, place and size of the table, which was taken
# from release 1.1's routed top. The south edge is placed below from the
# partition pins and must come out as in the table; the north and west edges
# were placed by the pin placer, whose result follows the netlist, so they
# are read from the table.
set frozen_pins_file flow/canceller/frozen_pins.txt
if {[info exists ::env(FROZEN_PINS_FILE)]} { set frozen_pins_file $::env(FROZEN_PINS_FILE) }
set frozen {}
set channel [open $frozen_pins_file]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    lassign $line name layer x1 y1 x2 y2 px py
    dict set frozen $name [list $layer $x1 $y1 $x2 $y2 $px $py]
}
close $channel
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $frozen [$bterm getName]]} { error "pin [$bterm getName] is not in $frozen_pins_file" }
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

# North and west edges, from the table
set copied 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [string match afe_* $name] || $name in {link_clk link_rst_n}} continue
    lassign [dict get $frozen $name] layer x1 y1 x2 y2 px py
    place_pin -pin_name $name -layer $layer -location [list [expr {$px + ($x1 + $x2) / 2.0}] [expr {$py + ($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr copied
}
puts "$copied north and west pins placed from $frozen_pins_file"

# Every pin as in the table
set differ 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [dict get $frozen $name] layer x1 y1 x2 y2 px py
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set placed [list [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set wanted [list $layer [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]]
    set same [expr {[lindex $placed 0] eq $layer}]
    foreach got [lrange $placed 1 end] want [lrange $wanted 1 end] {
        if {abs($got - $want) > 0.0005} { set same 0 }
    }
    if {!$same} {
        if {[incr differ] <= 5} { puts "pin $name placed at $placed, frozen at $wanted" }
    }
}
if {$differ} { error "$differ pins differ from $frozen_pins_file" }
puts "every pin as in $frozen_pins_file"

write_db $build/3_pins.odb
