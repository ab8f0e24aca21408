# Partition synthesis for counting by unit, on the project's own script
# gatesyn tools/synth_counts.tcl dense=N hierarchy=flat|kept WORDS-OF-tools/synth.tcl

foreach word $argv {
    lassign [split $word =] key value
    set count_option($key) $value
}

# DENSE_TAPS goes in as a top parameter. With the hierarchy kept, logic is still
# optimised across module borders and its cells then grouped into the modules, so
# that the total stays near the flat count.
rename read_rtl ::project_read_rtl
proc read_rtl {args} {
    if {$::count_option(hierarchy) eq "kept"} {
        set_keep_hierarchy -all -across
    }
    if {[info exists ::count_option(dense)]} {
        set args [linsert $args 0 -parameter DENSE_TAPS=$::count_option(dense)]
    }
    ::project_read_rtl {*}$args
}

source tools/synth.tcl
