# lane_group_4g5: the lane-group partition at the 4.5 GBd speed grade (link
# clock 0.888 ns), hardened once and placed four times
include = "signoff/lane_group_4g5.limits.toml"
name = "lane_group_4g5"
design = "designs/lane_group_4g5.json"

[files]
synth = "build/lane_group_4g5/synth/lane_group.v"
def = "build/lane_group_4g5/final/lane_group.def"
gds = "build/lane_group_4g5/final/lane_group.gds"

# The constraints are the released ones; SPEED_GRADE makes them take the
# grade's period and budgets from constraints/budgets.tcl
[[mode]]
name = "func"
sdc = ["constraints/lane_group_func.sdc"]
vars = { SPEED_GRADE = "4g5" }

[[mode]]
name = "shift"
sdc = ["constraints/lane_group_shift.sdc"]
vars = { SPEED_GRADE = "4g5" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# the top's capture memories, met in the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# The cross-check against the reference model compares every port of the
# partition bit for bit with the model's vectors.
[[extra_bench]]
top = "lane_group_xcheck_tb"
files = ["tests/xcheck/lane_group_xcheck_tb.sv"]
plusargs = ["+cases=tests/cases"]

# The adder tree's width functions run only at elaboration, where they size
# its registers, so no stimulus can reach their branches.
[[coverage.exclude]]
module = "replica_tree"
text = ["function automatic int reduced_count", "for (int layer = 0; layer < layers; layer++)",
        "function automatic int operand_width", "if (level == 0) begin", "return (index < TAPS)",
        "if (index >= 2 * groups) begin", "widest = (first > second)", "widest = (third > widest)",
        "return (index < groups)"]
reason = "reduced_count and operand_width are called only in localparam declarations, so they are evaluated at elaboration and never while the design runs"

# partition budgets of the grade, derived from release 1.1's flat boundary
# table under the speed grade's budgets in the plan, and revised there once
# from the flat timing of the grade's first assembly
[[timing.port]]
name = "link_*"
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.552]
output_ns = [0.0, 0.513]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "afe_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through the partition's reset synchronizer"
