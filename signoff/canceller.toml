# canceller: the top level with its four lane_group partitions
include = ["signoff/canceller.limits.toml", "signoff/canceller.bumps.toml"]
design = "designs/canceller.json"

[vars]
# the partition's abstract and timing views; -D lane_group_views=DIR points elsewhere
lane_group_views = "build/lane_group/views"

[files]
synth = "build/canceller/synth/canceller.v"
def = "build/canceller/final/canceller.def"
gds = "build/canceller/final/canceller.gds"

[[mode]]
name = "func"
sdc = ["constraints/canceller_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/canceller_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "lane_group"
lef = "$lane_group_views/lane_group.lef"
gds = "build/lane_group/final/lane_group.gds"
lib = { slow = "$lane_group_views/lane_group_ss.lib", typical = "$lane_group_views/lane_group_tt.lib", fast = "$lane_group_views/lane_group_ff.lib" }
report = "build/signoff/lane_group/report.json"

# drivers and loads outside the die, as the constraints set them
[[timing.port]]
name = "link_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fabric_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["link_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through a reset synchronizer in each domain"
