include = ["signoff/lubin_nlec.limits.toml", "signoff/lubin_nlec.common.toml"]
name = "lubin_nlec-leakage"
design = "design.json"

[files]
synth = "build/flow/synth/lubin_nlec.v"
def = "build/leakage/final.def"
gds = "build/leakage/final.gds"

# FROZEN RELEASE
# The ECO swaps cells for their twins of another threshold flavour, which
# have the same outline and pins, so only the implant layers may change.

[frozen]
start = "build/flow/10_final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "leakage recovery on the signed-off layout: threshold swaps only, with every cell, wire, pin and the clock tree in place"

# ECO TARGETS
# Setup at SS in func keeps 20 ps, hold at FF 5 ps, and the workload power
# at TT stays under 71.9 mW, below the base layout's 72.22 mW (run 047).

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 71.9

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register has more than 16 bits, so the upper half of the write data is not stored"
