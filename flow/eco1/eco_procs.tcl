# Database edits of a functional ECO, called by the generated logic patch

set eco_block [ord::get_db_block]
set eco_new_insts {}
set eco_old_nets {}
set eco_new_registers {}
set eco_register_clocks {}
set eco_tie_count 0

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no cell $name" }
    return $master
}

proc eco_net {name} {
    global eco_block
    set net [$eco_block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $eco_block $name] }
    return $net
}

proc eco_add_inst {master name} {
    global eco_block eco_new_insts
    if {[$eco_block findInst $name] ne "NULL"} { error "eco: $name exists already" }
    set inst [odb::dbInst_create $eco_block [eco_master $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    lappend eco_new_insts $inst
    return $inst
}

# An input port's net, or the output of its port buffer when the port has one,
# so that no new load hangs on the port itself
proc eco_port_net {port} {
    global eco_block
    set term [$eco_block findBTerm $port]
    if {$term eq "NULL"} { error "eco: no port $port" }
    set net [$term getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

# Resolves a reference of the patch: new:NET, pin:INSTANCE/PIN, port:NAME or tie:0/1
proc eco_resolve {reference} {
    global eco_block eco_tie_count
    set kind [lindex [split $reference :] 0]
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        new { return [eco_net $name] }
        port { return [eco_port_net $name] }
        pin {
            set slash [string last / $name]
            set inst [$eco_block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { error "eco: no instance for $reference" }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $reference" }
            return [$iterm getNet]
        }
        tie {
            set cell [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set pin [expr {$name ? "H" : "L"}]
            set inst [eco_add_inst $cell eco1_tie$eco_tie_count]
            set net [eco_net eco1_tie_net$eco_tie_count]
            incr eco_tie_count
            [$inst findITerm $pin] connect $net
            return $net
        }
    }
    error "eco: cannot read reference $reference"
}

proc eco_cell {name master connections} {
    set inst [eco_add_inst $master $name]
    foreach {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm connect [eco_resolve $reference]
    }
}

# A new register is a scan flop of the same size and flavour, as the scan
# swap makes every register of the top
proc eco_register {name master data output clock} {
    global eco_new_registers eco_register_clocks
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} { error "eco: $name is a $master" }
    # Bus brackets in a flop's name are escaped in the database, as the
    # netlist reader left those of every other register
    set inst [eco_add_inst SDFHx${size}_ASAP7_75t_$flavour [string map {[ \\[ ] \\]} $name]]
    [$inst findITerm D] connect [eco_resolve $data]
    [$inst findITerm QN] connect [eco_resolve $output]
    lappend eco_new_registers $inst
    dict lappend eco_register_clocks $clock $inst
}

proc eco_rewire {name pin reference} {
    global eco_block eco_old_nets
    set inst [$eco_block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { lappend eco_old_nets [$old getName] }
    $iterm disconnect
    $iterm connect [eco_resolve $reference]
}

# Removes the cells that drive nothing any more, back from the rewired pins
proc eco_sweep {} {
    global eco_block eco_old_nets
    set removed {}
    set nets $eco_old_nets
    while {[llength $nets]} {
        set net [$eco_block findNet [lindex $nets 0]]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver NULL
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { set loaded 1 }
        }
        if {$loaded} continue
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]} continue
        set others 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set others 1 }
        }
        if {$others} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                if {[$input getSigType] in {POWER GROUND}} continue
                lappend nets [$input getName]
            }
        }
        lappend removed [list [$driver getName] [[$driver getMaster] getName]]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    return $removed
}
