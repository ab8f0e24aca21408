# canceller_4g5: the top level at the 4.5 GBd speed grade (link clock
# 0.888 ns), with four lane_group_4g5 partitions
include = ["signoff/canceller_4g5.limits.toml", "signoff/canceller.bumps.toml"]
name = "canceller_4g5"
design = "designs/canceller_4g5.json"

[vars]
# the grade partition's abstract and timing views; -D lane_group_views=DIR points elsewhere
lane_group_views = "build/lane_group_4g5/views"

[files]
synth = "build/canceller_4g5/synth/canceller.v"
def = "build/canceller_4g5/final/canceller.def"
gds = "build/canceller_4g5/final/canceller.gds"

# The grade is a drop-in for chip integration: the die, its pins and their
# order are those of the 4.25 GBd top. The logic inside is placed and routed
# on its own.
[frozen]
start = "build/canceller/final/canceller.def"
keep = ["pins", "pin_order", "outline"]
reason = "the speed grade is a drop-in for chip integration: pins, pin order and outline are those of the 4.25 GBd routed top"

# The constraints are the released ones; SPEED_GRADE makes them take the
# grade's period and budgets from constraints/budgets.tcl
[[mode]]
name = "func"
sdc = ["constraints/canceller_func.sdc"]
vars = { SPEED_GRADE = "4g5" }

[[mode]]
name = "shift"
sdc = ["constraints/canceller_shift.sdc"]
vars = { SPEED_GRADE = "4g5" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "lane_group"
lef = "$lane_group_views/lane_group.lef"
gds = "build/lane_group_4g5/final/lane_group.gds"
lib = { slow = "$lane_group_views/lane_group_ss.lib", typical = "$lane_group_views/lane_group_tt.lib", fast = "$lane_group_views/lane_group_ff.lib" }
report = "build/signoff/lane_group_4g5/report.json"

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

# shift: outputs that a partition drives keep 3.7 ns outside, since the
# partition's own outputs already keep 4.0 ns behind its pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "adapter_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Each partition releases the raw link reset through its own reset
# synchronizer, which the partition's sign-off checks
[[crossing]]
scheme = "other"
from = ["link_rst_n"]
to = ["u_group0.link_rst_n", "u_group1.link_rst_n", "u_group2.link_rst_n", "u_group3.link_rst_n"]
modes = ["func"]
reason = "raw link reset into the partitions' own reset synchronizers, checked by the partition's sign-off"

[[crossing]]
scheme = "reset"
from = ["link_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through a reset synchronizer in each domain"

# AHB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, and bits 14, 15 and 29 to 31 are reserved in every writable register, so writes ignore them"

# Handshakes between the fabric and link domains
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.copy_request", "u_config_crossing.copy_acknowledge", "u_readback_crossing.read_request", "u_readback_crossing.read_acknowledge", "u_link_ready.link_alive"]
reason = "request and acknowledge levels of the configuration copy and the link-backed read, and the link-ready level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_target.config_file", "u_config_crossing.reset_copy", "u_ahb_target.coef_index", "u_ahb_target.coef_group", "u_ahb_target.capture_address", "u_readback_crossing.request_kind", "u_readback_crossing.request_pair"]
reason = "held in the fabric domain from the request until its acknowledge returns; the link domain takes them only on the synchronized request (the error count pair select also clears the counts it names only then, and the reset copy flag clears the training only then)"

[[crossing]]
scheme = "qualified"
from = ["u_readback_crossing.read_data", "u_readback_crossing.read_error"]
reason = "held in the link domain from the acknowledge until the next request; the fabric domain takes them only on the synchronized acknowledge"
