# Synthesis of one level with gatesyn, shared by the partition and the top
#
# gatesyn tools/synth.tcl top=NAME out=DIR files=LIST sdc=FILE threads=N [blocks=LIB..] [blackbox=MODULE..]

foreach word $argv {
    lassign [split $word =] key value
    set option($key) $value
}
foreach key {top out files sdc threads} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set top $option(top)
set out $option(out)
file mkdir $out

# Libraries
# SS corner only. RVT comes first, so that it sets the units and gives the
# flops and clock cells; LVT and SLVT follow for speed. Memories and hardened
# blocks come last because their Liberty is in ns and pF.
set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM
foreach vt {R L SL} {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $library_folder/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $library_folder/asap7sc7p5t_SEQ_${tag}_SS_nldm_*.lib] 0]
}
read_liberty $library_folder/fakeregfile_128x64.lib
read_liberty $library_folder/fakeram_256x64.lib
set blocks {}
if {[info exists option(blocks)]} { set blocks [split $option(blocks) ,] }
foreach block $blocks { read_liberty $block }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Cells kept out
# Flops only in RVT and only those with a scan twin, because the layout swaps
# every flop for SDFH after the floorplan. DFFHQx4 and DFFLQx4 have no twin.
# The weakest sizes (xp33, xp67, x1p) are barred as the kit's flow does, for
# pin access on M1 and M2. Clock gates come only from the RTL's wrapper.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICG* DHL* DLL*
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written
# Every register of the RTL keeps its own flop and polarity, so that the
# sign-off's RTL check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
set channel [open $option(files)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $channel
set boxes {}
if {[info exists option(blackbox)]} { set boxes [split $option(blackbox) ,] }
read_rtl -top $top {*}[concat {*}[lmap box $boxes { list -blackbox $box }]] {*}$sources
read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, so the tree's latency must not be charged to port paths here.
# A latency of zero keeps the estimate from adding one.
set_clock_latency 0 [all_clocks]

# Build
set_thread_count $option(threads)
synthesize -effort high -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out/checks.rpt
report_estimate > $out/estimate.rpt
