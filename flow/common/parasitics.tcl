# Routed parasitics for timing, shared by both levels

# Extracts the routed wires into a SPEF file and reads it back at every
# corner of the session. The extraction by itself gives the timer nothing,
# so a stage that only extracts times every path without wires. The kit's
# rules hold one model, so every corner takes the same file, as sign-off does.
# Call it before read_sdc: the port budgets are set against the register
# nearest the mean clock arrival, which should be chosen with the wires in.
proc read_routed_parasitics {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {$scenes eq {default}} {
        read_spef $spef
    } else {
        foreach scene $scenes { read_spef -corner $scene $spef }
    }
    check_routed_parasitics $scenes
}

# Every driver on a routed net has its parasitics, and a routed net has wire
# capacitance at every corner
proc check_routed_parasitics {scenes} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        error "parasitics: cannot read the annotation report"
    }
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set db_net [[sta::sta_to_db_pin $pin] getNet]
        } else {
            set port [get_ports -quiet $name]
            if {![llength $port]} { error "parasitics: unannotated driver $name not found" }
            set db_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
        }
        if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} { lappend bare $name }
    }
    if {[llength $bare]} {
        error "parasitics: [llength $bare] routed drivers have none, such as [lrange $bare 0 2]"
    }

    # Open outputs have no wire, so the probe is the first routed net with two pins or more
    set probe ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[regexp {[][\\*?]} [$net getName]]} continue
        set probe [$net getName]
        break
    }
    if {$probe eq ""} { error "parasitics: no routed net to check" }
    foreach scene $scenes {
        set options [expr {$scene eq "default" ? {} : [list -corner $scene]}]
        with_output_to_variable text [list report_net {*}$options $probe]
        if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> wire]} {
            error "parasitics: cannot read the capacitance of $probe at $scene"
        }
        if {$wire <= 0} { error "parasitics: $probe has no wire capacitance at $scene" }
    }
}
