# Kit views shared by both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# Liberty of one corner (SS, TT or FF) in every threshold flavour, then the
# memories
proc kit_liberty_files {corner} {
    global library_dir
    set files {}
    foreach flavour {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files [lindex [glob $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz] 0]
        }
        lappend files [lindex [glob $library_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib] 0]
    }
    lappend files $library_dir/fakeregfile_128x64.lib $library_dir/fakeram_256x64.lib
}

# One corner, then any hardened blocks
proc read_kit_liberty {corner {blocks {}}} {
    foreach file [kit_liberty_files $corner] { read_liberty $file }
    foreach block $blocks { read_liberty $block }
}

# Several corners in one session, each named in lower case (ss, ff). The
# memories have a typical view only, so every corner gets the same one.
proc read_kit_corners {corners} {
    define_corners {*}[lmap corner $corners { string tolower $corner }]
    foreach corner $corners {
        foreach file [kit_liberty_files $corner] { read_liberty -corner [string tolower $corner] $file }
    }
}

proc read_kit_lef {{blocks {}}} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
    read_lef $platform_dir/lef/fakeram_256x64.lef
    foreach block $blocks { read_lef $block }
}

# A saved stage with its constraints and wire values, ready to time
proc load_stage {database sdc {blocks_lib {}}} {
    global platform_dir
    read_kit_liberty SS $blocks_lib
    read_db $database
    read_sdc $sdc
    source $platform_dir/setRC.tcl
}

# Settings that only the layout tool takes stand apart, in the folder that
# LAYOUT_SETTINGS names. Another tool runs the stages without them.
proc source_tool_settings {name} {
    if {![info exists ::env(LAYOUT_SETTINGS)]} return
    set file $::env(LAYOUT_SETTINGS)/$name.tcl
    if {![file exists $file]} { error "tool settings $file are missing" }
    uplevel #0 [list source $file]
}

# A speed grade other than the released 4g25 (SPEED_GRADE) takes the settings
# that it changes from flow/LEVEL/grade_GRADE.tcl, in the caller's scope
proc source_grade_settings {level} {
    if {![info exists ::env(SPEED_GRADE)] || $::env(SPEED_GRADE) in {"" 4g25}} return
    set file flow/$level/grade_$::env(SPEED_GRADE).tcl
    if {![file exists $file]} { error "no flow settings for speed grade $::env(SPEED_GRADE) in $file" }
    uplevel 1 [list source $file]
}
