# Fill and final views of the ECO'd top

set build $::env(ECO_BUILD)
read_db $build/2_eco_route.odb

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_db $build/3_eco_fill.odb

write_def $build/final/canceller.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build/final/canceller.v
