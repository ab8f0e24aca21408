# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source flow/common/libraries.tcl
source flow/lane_group/config.tcl

read_db $build_dir/pins.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M6 straps are the partition's supply pins, where the top's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 0.513
# The rows between the last core strap and the memories' halo are fed from
# their west end only, and the clock buffers by the memories sit there, so an
# M5 pair stands just west of the halo, over the full height.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo_west 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set halo_west [expr {min($halo_west, double([[$inst getBBox] xMin]) / $micron - $macro_halo)}]
    }
}
set core_west [expr {double([[$block getCoreArea] xMin]) / $micron}]
set memory_strap_offset [expr {$halo_west - $core_west - 2 * $strap_m5_width - 0.072 - 0.3}]
puts "memory strap pair at [format %.3f [expr {$core_west + $memory_strap_offset}]] um"
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset $memory_strap_offset \
    -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Window memories
# Their supply pins are M4 bars across the whole macro; the M5 straps that
# pass over them drop onto every bar.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_master \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

write_db $build_dir/power.odb
