include = ["signoff/mxu_top.limits.toml", "signoff/mxu_top.power.toml"]
name = "mxu_top_900"
design = "designs/mxu_top_900.json"

[files]
synth = "build/g900/mxu_top/synth.v"
def = "build/g900/mxu_top/final.def"
gds = "build/g900/mxu_top/final.gds"

# THE GRADE'S CLOCK
[[goal]]
figure = "period_ns"
max = 1.111

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Each partition draws its own run's power with its nine SRAMs at the grade's
# clock: the specification's SRAM power at 800 MHz scaled with frequency, an
# estimate. make grade-power checks the figure against the partition's run.
[power]
macro_mw.mxu_part = 43.5

[[macro]]
name = "mxu_part"
lef = "build/g900/mxu_part/views/mxu_part.lef"
gds = "build/g900/mxu_part/final.gds"
lib = { slow = "build/g900/mxu_part/views/mxu_part_slow.lib", typical = "build/g900/mxu_part/views/mxu_part_typical.lib", fast = "build/g900/mxu_part/views/mxu_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mxu_top_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_top_900.sdc"]

# Test, clock and reset ports are driven and loaded like the data ports.
[[timing.port]]
name = ["scan_*", "clk", "rst_n", "ring_clk", "ring_rst_n"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.5]

# In shift the stream ports keep their functional budgets.
[[timing.port]]
name = ["wt_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["act_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop reset synchroniser of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_registers.acknowledge"]
reason = "four-phase request and acknowledge between ring_clk and clk, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.word_address", "u_ring_node.word_write", "u_ring_node.word_data", "u_registers.read_data"]
reason = "the transfer word is held while the request is up, and the read data while the acknowledge is up"
