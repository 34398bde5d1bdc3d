include = "signoff/mxu_part.limits.toml"
design = "designs/mxu_part.json"

[files]
synth = "build/mxu_part/synth.v"
def = "build/mxu_part/final.def"
gds = "build/mxu_part/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mxu_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_part.sdc"]

# The partition's ports face the channel stage of its half (plan, "Partition
# port budgets"): inputs arrive 500 ps after the clock, and outputs leave the
# top 700 ps. An input may change 5 ps after the clock at the earliest, from a
# register of the top through its channel stage (plan, "Port budgets"), and a
# scan input 20 ps before it, from the top's scan_in ports. scan_en, held in
# both modes, keeps 0 in the constraints.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.005, 0.5]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.020, 0.5]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.005, 0.5]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.020, 0.5]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
