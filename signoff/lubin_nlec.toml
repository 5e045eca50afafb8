include = ["signoff/lubin_nlec.limits.toml", "signoff/lubin_nlec.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"             # a trial layout: signoff run ... -D flow=build/NAME

[files]
synth = "$flow/synth/lubin_nlec.v"
def = "$flow/10_final.def"
gds = "$flow/final.gds"
