include = ["signoff/lubin_nlec.limits.toml", "signoff/lubin_nlec.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"             # a trial layout: signoff run ... -D flow=build/NAME

[files]
synth = "$flow/synth/lubin_nlec.v"
def = "$flow/10_final.def"
gds = "$flow/final.gds"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register has more than 16 bits, so the upper half of the write data is not stored"
