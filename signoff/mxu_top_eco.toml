include = ["signoff/mxu_top.limits.toml", "signoff/mxu_top.power.toml", "signoff/mxu_top.common.toml"]
design = "designs/mxu_top_eco.json"

[files]
synth = "build/eco/mxu_top/synth.v"
def = "build/mxu_top_eco/final.def"
gds = "build/mxu_top_eco/final.gds"

# RELEASE 1.1'S ROUTED TOP
# The change keeps the top's ports, pins, outline, placement and clock tree.
[frozen]
start = "build/mxu_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_result_port.held_nonfinite*", "u_registers.nonfinite*"]
reason = "the two new flops are new sinks of their neighbours' clock branches"

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 300
