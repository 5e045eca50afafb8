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
# free sites and every kept start cell stays where it is; only the supply
# grid's upper layers are held, since the router may move neighbours' wires.

[frozen]
start = "build/leakage/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9", "V9", "Pad"]
except = [
  # the 20 new flops, new sinks on existing clock-tree leaves
  "u_config.clip$_DFFE_PP_", "u_config.clip_count*", "u_synthesis.out_clip$_DFF_P_", "u_bridge.request_data[16]$_DFF_P_", "u_bridge.cfg_wdata[16]$_DFF_P_",
  # the release's next-state logic of the changed registers, which drives nothing after the
  # ECO (build/clip/eco/removed_cells.txt; make clip-eco stops if the two lists differ)
  "_074871_", "_083369_", "_083479_", "_087226_", "_087231_", "_087233_", "_092517_", "_092523_",
  "_092524_", "_092525_", "_092527_", "_092532_", "_092657_", "_092670_", "_092671_", "_092672_",
  "_092673_", "_092674_", "_092676_", "_092677_", "_092678_", "_094961_", "_094966_", "_094967_",
  "_094968_", "_094969_", "_094970_", "_094971_", "_094972_", "_094973_", "_094974_", "_094975_",
  "_094976_", "_094977_", "_094978_", "_094979_", "_094980_", "_094981_", "_094982_", "_099582_",
  "_099583_", "_099584_", "_099585_", "_099586_", "_099587_", "_099589_", "_099590_", "_099591_",
  "_100289_", "_100290_", "_100299_", "_100347_", "_100348_", "_100349_", "_100350_", "_100351_",
  "_100352_", "_100353_", "_100360_", "_100361_", "_100362_", "_100978_", "_101018_", "_101019_",
  "_101848_", "_103869_", "_103870_", "_103871_", "_103872_", "_103873_", "_103874_", "_103875_",
  "_103877_", "_103878_", "_103879_", "_103880_", "_103881_", "_103882_", "_103883_", "_103884_",
  "_103885_", "_103886_", "_103887_", "_103888_", "_103889_", "_103890_", "_103891_", "_103892_",
  "_103893_", "_103894_", "_103895_", "_103896_", "_103897_", "_103898_", "_103899_", "_103900_",
  "_103901_", "_103902_", "_103903_", "_103904_", "_103905_", "_103906_", "_103907_", "_103908_",
  "_103909_", "_103910_", "_103911_", "_103912_", "_103913_", "_103914_", "_103915_", "_103916_",
  "_103917_", "_103918_", "_103919_", "_103920_", "_103921_", "_103922_", "_103923_", "_103924_",
  "_103925_", "_103926_", "_103927_", "_103928_", "_103929_", "_103930_", "_103931_", "_103932_",
  "_103933_", "_103934_", "_103935_", "_103936_", "_103937_", "_103938_", "_103939_", "_103940_",
  "_103941_", "_103942_", "_103943_", "_103944_", "_103945_", "_103946_", "_103947_", "_108251_",
  "_108702_", "_109293_", "_109301_", "_109302_", "_110484_", "_110485_", "_110490_", "_110552_",
  "_110553_", "_110554_", "_110594_", "_110595_", "_110597_", "_110598_", "_110599_", "_110600_",
  "_110601_", "_110602_", "_111050_", "_113099_", "_114076_", "_114077_", "rebuffer1483", "rebuffer1750",
  "rebuffer1751", "rebuffer1752", "rebuffer1753", "rebuffer1756", "rebuffer1757", "rebuffer1760", "rebuffer1761", "rebuffer1762",
  "rebuffer1763", "rebuffer1768", "rebuffer1769", "rebuffer6812",
  # rebuffer11064, a setup buffer of the ECO's repair that is taken out again (build/clip/eco/unbuffered.txt),
  # is not listed: the start layout never held it, and a name that matches no change fails this check
]
reason = "functional ECO on the signed-off release 1.1 layout: new cells in free sites, touched nets routed again, every other start cell and the grid in place; the 20 new flops of the CLIP register are new sinks on existing clock-tree leaves, and the removed cells are the old next-state logic of the changed registers, which the ECO leaves without a load"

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
