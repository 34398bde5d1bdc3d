include = "signoff/mxu_part.limits.toml"
name = "mxu_part_900"
design = "designs/mxu_part_900.json"

[files]
synth = "build/g900/mxu_part/synth.v"
def = "build/g900/mxu_part/final.def"
gds = "build/g900/mxu_part/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mxu_part_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_part_900.sdc"]

# The partition's ports face the channel stage of its half (plan, "900 MHz
# grade"): inputs arrive 500 ps after the clock, and outputs leave the top
# 700 ps. An input may change 10 ps before the clock, from a register of the
# top through its channel stage, and a test input 80 ps before it, from the
# top's scan ports.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.010, 0.5]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.080, 0.5]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.010, 0.5]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [-0.080, 0.5]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# THE GRADE'S CLOCK
[[goal]]
figure = "period_ns"
max = 1.111
