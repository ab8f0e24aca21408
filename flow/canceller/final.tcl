# Top hand-off views: final DEF and netlist, from which the GDS is merged

set build $::env(CANCELLER_BUILD)
read_db $build/8_fill.odb
file mkdir $build/final

write_def $build/final/canceller.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build/final/canceller.v
