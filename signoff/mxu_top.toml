include = ["signoff/mxu_top.limits.toml", "signoff/mxu_top.power.toml", "signoff/mxu_top.common.toml"]
design = "designs/mxu_top.json"

[files]
synth = "build/mxu_top/synth.v"
def = "build/mxu_top/final.def"
gds = "build/mxu_top/final.gds"

