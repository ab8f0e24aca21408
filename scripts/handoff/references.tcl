# Reference registers of one level and mode, for the hand-off constraints
#
# Every corner of the run is loaded at once, so that the helper picks the one
# register clock pin that stays nearest the mean arrival at all of them. The
# project's own mode constraints are read as they are, and their port delays
# are written out in full for the hand-off check.

source flow/common/libraries.tcl
source flow/common/parasitics.tcl

set design $::env(HANDOFF_DESIGN)
set corners $::env(HANDOFF_CORNERS)
set block_lefs [expr {[info exists ::env(HANDOFF_BLOCK_LEFS)] ? $::env(HANDOFF_BLOCK_LEFS) : ""}]
set block_libs [expr {[info exists ::env(HANDOFF_BLOCK_LIBS)] ? $::env(HANDOFF_BLOCK_LIBS) : ""}]

# Libraries of every corner
# A block's Liberty is named with CORNER in place of ss, tt or ff
read_kit_corners $corners
foreach corner $corners {
    set scene [string tolower $corner]
    foreach library $block_libs {
        read_liberty -corner $scene [string map [list CORNER $scene] $library]
    }
}

# Layout and parasitics of the sign-off run
read_kit_lef $block_lefs
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "references: the layout is of [$block getName], not $design" }
source $platform_dir/setRC.tcl
foreach corner $corners {
    read_spef -corner [string tolower $corner] [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}
check_routed_parasitics [lmap corner $corners { string tolower $corner }]

# Project constraints, with the clock trees built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Reference pin of each clock, with its arrival against the mean at every corner
# The arrival is midway between early and late, as the helper takes it.
proc rising_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "references: no rising $clock arrival at [get_full_name $pin] at $scene"
    }
    expr {($early + $late) / 2}
}

set out [open $::env(HANDOFF_REFERENCES).part w]
puts $out [join [list design $design $::env(HANDOFF_MODE)] \t]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} { error "references: $clock has no propagated arrival at any register" }
    set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    set name [get_full_name $pin]
    if {[llength [get_pins -quiet $name]] != 1} { error "references: $name does not name exactly one pin" }
    puts $out [join [list reference $clock $name] \t]
    foreach corner $corners {
        set scene [string tolower $corner]
        set mean [mean_clock_arrival $clock $scene]
        puts $out [join [list arrival $clock $corner [format %.2f $mean] [format %.2f [rising_arrival $pin $clock $scene]]] \t]
    }
    puts "references: $design $::env(HANDOFF_MODE) $clock at $name"
}
puts $out end
close $out

# Port delays as the project's constraints set them
write_sdc $::env(HANDOFF_EFFECTIVE)
file rename -force $::env(HANDOFF_REFERENCES).part $::env(HANDOFF_REFERENCES)
