# Top pins by edge: AFE south under its partition, adapter north, AHB and scan west

set build $::env(CANCELLER_BUILD)
read_db $build/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# South edge, AFE
# Each sample and symbol port sits straight below the partition pin that it
# feeds, on that pin's layer, so the top wire is one vertical segment across
# the south channel.
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match afe_* $name]} continue
    set partition_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "lane_group"} { set partition_pin $iterm }
    }
    if {$partition_pin eq ""} { error "$name reaches no partition pin" }
    set box [$partition_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set layer [[lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x 0.15] -pin_size [list $width 0.3]
    incr placed
}
puts "$placed AFE pins placed under their partitions"

# South edge, link clock and reset
# Both enter at the middle of the channel between u_group1 and u_group2, where
# the clock trunk climbs to the north band.
set west_box [[$block findInst u_group1] getBBox]
set east_box [[$block findInst u_group2] getBBox]
set middle [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
set middle [expr {round(($middle - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name link_clk -layer M5 -location [list $middle 0.15] -pin_size {0.024 0.3}
place_pin -pin_name link_rst_n -layer M5 -location [list [expr {$middle - 1.92}] 0.15] -pin_size {0.024 0.3}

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

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

write_db $build/2_pins.odb
