# Top filler cells in every gap of the rows

set build $::env(CANCELLER_BUILD)
read_db $build/7_hold.odb

# Fillers only, no decaps: a decap cell put in after routing can break the
# spacing to the wires above it. Each threshold flavour needs its own, to
# continue the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $build/8_fill.odb
