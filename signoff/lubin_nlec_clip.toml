include = ["signoff/lubin_nlec.limits.toml", "signoff/lubin_nlec.common.toml"]
name = "lubin_nlec-clip"
design = "build/clip/src/design.json"
# The rtl proof meets the step unit's 16 x 16 multiplier in another form than
# the layout's; it keeps the four times longer time-outs of release 1.2.
patience = 4

# The proof reference is the release synthesis with the changed cones of the
# patched synthesis (make clip-reference), as an ECO's incremental synthesis
# gives it.
[files]
synth = "build/clip/reference/lubin_nlec.v"
def = "build/clip/final.def"
gds = "build/clip/final.gds"

# FROZEN RELEASE
# The CLIP register is patched into the release 1.1 layout. New cells go into
# free sites and every start cell stays where it is; only the supply grid's
# upper layers are held, since the router may move neighbours' wires.

[frozen]
start = "build/leakage/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9", "V9", "Pad"]
except = ["u_config.clip$_DFFE_PP_", "u_config.clip_count*", "u_synthesis.out_clip$_DFF_P_", "u_bridge.request_data[16]$_DFF_P_", "u_bridge.cfg_wdata[16]$_DFF_P_"]
reason = "functional ECO on the signed-off release 1.1 layout: new cells in free sites, touched nets routed again, every start cell and the grid in place; the 20 new flops of the CLIP register are new sinks on existing clock-tree leaves"

# COUNT STOP
# The stop at 0xFFFF takes 66,000 clean samples, so it runs on the RTL alone.

[[extra_bench]]
top = "lubin_nlec_tb"
files = ["build/clip/src/tb/lubin_nlec_tb.sv"]
inc = ["build/clip/src/tb"]
plusargs = ["+test=clip_stop +cases=build/clip/src/tests/cases"]

# ECO TARGETS

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 71.2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 500

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "CLIP is the only register with a bit above 15, so bits 31:17 of the write data are not stored"
