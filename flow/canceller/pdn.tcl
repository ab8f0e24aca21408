# Top power grid: M1 to M6 over the standard cells, M7 to M9 over the whole die,
# the partitions joined at their M6 pins through M7, and the bump map on M9

set build $::env(CANCELLER_BUILD)
read_db $build/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2, then M5 and M6 as in the partitions. M7 crosses the
# partitions' M6 straps, and M8 and M9 carry the bump current over the whole
# die at 1.6 um, every 8 um per rail.
define_pdn_grid -name top -voltage_domains CORE

# M7 over the partitions
# The M7 pitch divides the partition pitch, and a VDD and VSS pair straddles
# each partition's centre line, where the drop analysis lands the partition's
# current on every M6 strap. Every copy then gets the same via stacks.
set partition_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_group"} {
        set box [$inst getBBox]
        lappend partition_edges [list [$box xMin] [$box xMax]]
    }
}
set partition_edges [lsort -integer -index 0 $partition_edges]
lassign [lindex $partition_edges 0] first_low first_high
set partition_pitch [expr {([lindex $partition_edges 1 0] - $first_low) / double($dbu)}]
set m7_pitch [expr {$partition_pitch / round($partition_pitch / 10.8)}]
set m7_pair [expr {0.544 + 0.48}]
set m7_offset [expr {fmod(($first_low + $first_high) / 2.0 / $dbu - $m7_pair / 2, $m7_pitch)}]
puts [format "M7 straps every %.4f um from %.4f um" $m7_pitch $m7_offset]
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Capture memories, supply pins on M4
define_pdn_grid -name memory_grid -macro -cells fakeram_256x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid memory_grid -layers {M4 M5}

# Partitions, supply pins on M6
define_pdn_grid -name partition_grid -macro -cells lane_group -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen -dont_add_pins

# Bump map
# One square lattice of bumps per rail at a 50 um pitch, the VSS lattice offset
# by half a pitch on both axes, both centred on the die. Each bump feeds the M9
# straps of its rail that run under its 16 um pad, over the part of the pad
# that lies on the die. These pieces become the top's supply pins, and the
# sign-off drop analysis takes the same places as feed points, one every
# 1.6 um along each strap.
set bump_pitch 50.0
set pad_half 8.0
set point_step 1.6
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set sources [open $build/bumps.toml w]
puts $sources "# Bump feed points of the top, on its M9 straps (layer, x, y in um)"
puts $sources "\[power.sources\]"
foreach {net_name offset} [list VDD [expr {$bump_pitch / 2}] VSS 0.0] {
    set net [$block findNet $net_name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    set bumps 0
    set points {}
    set first_x [expr {fmod($die_width / 2 + $offset, $bump_pitch)}]
    set first_y [expr {fmod($die_height / 2 + $offset, $bump_pitch)}]
    if {$first_x - $pad_half > 0} { set first_x [expr {$first_x - $bump_pitch}] }
    if {$first_y - $pad_half > 0} { set first_y [expr {$first_y - $bump_pitch}] }
    for {set bump_x $first_x} {$bump_x - $pad_half < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y $first_y} {$bump_y - $pad_half < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            set pad_low [expr {round(max($bump_y - $pad_half, 0.0) * $dbu)}]
            set pad_high [expr {round(min($bump_y + $pad_half, $die_height) * $dbu)}]
            set fed 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set center [expr {($x0 + $x1) / 2.0 / $dbu}]
                if {abs($center - $bump_x) > $pad_half} continue
                set low [expr {max($pad_low, $y0)}]
                set high [expr {min($pad_high, $y1)}]
                if {$high - $low < $point_step * $dbu} continue
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] $x0 $low $x1 $high
                $pin setPlacementStatus FIRM
                for {set y [expr {$low / double($dbu) + $point_step / 2}]} {$y <= $high / double($dbu) - $point_step / 2 + 1e-6} \
                    {set y [expr {$y + $point_step}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $center $y]
                }
                set fed 1
            }
            incr bumps $fed
        }
    }
    puts $sources "$net_name = \[\n  [join $points ",\n  "],\n\]"
    puts "$net_name: $bumps bumps, [llength $points] feed points"
}
close $sources

write_db $build/2_pdn.odb
