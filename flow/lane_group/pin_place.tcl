# Pin placement: samples and symbols at the south, the top's interfaces at the north

source flow/common/libraries.tcl
source flow/lane_group/config.tcl

read_db $build_dir/macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Vertical-layer tracks that pins may take
set tech_layer [[ord::get_db_tech] findLayer $vertical_pin_layer]
set track_grid [$block findTrackGrid $tech_layer]
set track_origin [ord::dbu_to_microns [lindex [$track_grid getGridPatternX 0] 0]]
set track_pitch [ord::dbu_to_microns [lindex [$track_grid getGridPatternX 0] 2]]
set pin_width [ord::dbu_to_microns [$tech_layer getWidth]]
set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_length [expr {max(0.3, [$tech_layer getArea] / $dbu_per_micron / $dbu_per_micron / $pin_width)}]

proc snap_to_track {x} {
    global track_origin track_pitch
    expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}
}

# Spread ports evenly over [left, right] on the north or south edge, in list order
proc spread_pins {ports edge left right} {
    global die_height vertical_pin_layer pin_width pin_length
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    set count [llength $ports]
    set step [expr {($right - $left) / $count}]
    set index 0
    foreach port $ports {
        set x [snap_to_track [expr {$left + ($index + 0.5) * $step}]]
        place_pin -pin_name $port -layer $vertical_pin_layer -location [list $x $y] \
            -pin_size [list $pin_width $pin_length] -force_to_die_boundary -placed_status
        incr index
    }
}

proc bus_bits {name} {
    lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
        set port [$term getName]
        if {![string match "$name\\\[*" $port]} continue
        set port
    }]
}

# South edge
# Each wire's samples and symbols lie together, wire 0 at the west, so the
# group's AFE slice below connects straight up.
set south_ports {}
foreach wire {0 1 2 3} {
    foreach ui {0 1 2 3} {
        set low [expr {(4 * $ui + $wire) * 6}]
        for {set bit $low} {$bit < $low + 6} {incr bit} { lappend south_ports "afe_rx_sample\[$bit\]" }
    }
    foreach ui {0 1 2 3} {
        set low [expr {8 * $ui + 2 * $wire}]
        lappend south_ports "afe_tx_symbol\[$low\]" "afe_tx_symbol\[[expr {$low + 1}]\]"
    }
}
spread_pins $south_ports south 1.0 [expr {$die_width - 1.0}]

# North edge
# West of the clock: configuration, readback and capture, which the top's
# fabric side and capture buffer take westward. East of it: symbols in,
# decisions out and the scan ports.
set config_ports {}
foreach term [$block getBTerms] {
    if {[string match cfg_* [$term getName]]} { lappend config_ports [$term getName] }
}
set config_ports [lsort -dictionary $config_ports]
set west_ports [concat $config_ports [bus_bits coef_index] [bus_bits coef_value] \
    [bus_bits capture_data] link_rst_n]
set east_ports [concat [bus_bits tx_symbol] [bus_bits rx_data] \
    $scan_enable_port [bus_bits $scan_in_port] [bus_bits $scan_out_port]]

set middle [snap_to_track [expr {$die_width / 2}]]
place_pin -pin_name $clock_port -layer $vertical_pin_layer -location [list $middle $die_height] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary -placed_status
spread_pins $west_ports north $pin_keepout [expr {$middle - 1.0}]
spread_pins $east_ports north [expr {$middle + 1.0}] [expr {$die_width - $pin_keepout}]

# Every port placed
set unplaced [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getFirstPinPlacementStatus] ne "NONE"} continue
    $term getName
}]
if {[llength $unplaced]} { error "pin_place: ports left unplaced: $unplaced" }

write_db $build_dir/pins.odb
