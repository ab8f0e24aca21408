# Picture of a placed level: openroad -gui -exit scripts/layout_picture.tcl, with
# PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH (pixels) and, for hardened blocks,
# PICTURE_LEFS in the environment

set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $kit/fakeregfile_128x64.lef
read_lef $kit/fakeram_256x64.lef
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

# Cells (by their M1 pins), memories and ports; the supply grid would hide them
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
