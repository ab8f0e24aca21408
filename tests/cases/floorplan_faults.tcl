# Faulty copy of the partition's placement for the floorplan check: one north
# pin moved into the keep-out, one memory mirrored and one chain broken.

source flow/lane_group/config.tcl

set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $kit/fakeregfile_128x64.lef
read_def $build_dir/global.def
set block [ord::get_db_block]
set height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]

# A configuration pin 3 um from the west end of the north edge
place_pin -pin_name {cfg_step[0]} -layer $vertical_pin_layer -location [list 3.0 $height] \
    -pin_size {0.024 0.3} -force_to_die_boundary -placed_status

# The upper memory mirrored, so that its pins face the east edge
set memories [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
set memory [$block findInst [lindex $memories 0]]
$memory setPlacementStatus PLACED
$memory setOrient MY
$memory setPlacementStatus FIRM

# Chain 2 cut at the scan input of its tenth flop, passing the port buffer
# and any other buffer on the way
set net [[$block findBTerm "$scan_in_port\[2\]"] getNet]
set step 0
while {$step < 10} {
    set flop ""
    set buffer ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst] }
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} { set buffer [$iterm getInst] }
    }
    if {$flop eq ""} {
        if {$buffer eq ""} { error "floorplan_faults: chain 2 ends after $step flops" }
        set net [[$buffer findITerm Y] getNet]
        continue
    }
    incr step
    set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect

file mkdir $build_dir/negative
write_def $build_dir/negative/faulty.def
