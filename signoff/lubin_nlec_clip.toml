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
# The CLIP register is patched into the leakage ECO's layout. New cells go into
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
  "_072673_", "_076649_", "_076749_", "_083658_", "_085405_", "_085407_", "_085608_", "_091506_",
  "_091507_", "_091508_", "_091509_", "_091929_", "_091930_", "_091931_", "_091933_", "_092051_",
  "_092052_", "_092053_", "_092054_", "_092059_", "_092060_", "_092061_", "_093663_", "_093664_",
  "_093672_", "_094221_", "_094224_", "_094226_", "_094227_", "_094228_", "_094229_", "_094230_",
  "_094231_", "_094232_", "_099347_", "_099348_", "_099349_", "_099363_", "_102564_", "_102565_",
  "_102566_", "_102567_", "_102568_", "_102569_", "_102570_", "_102729_", "_102730_", "_102731_",
  "_102732_", "_102733_", "_102734_", "_102735_", "_102736_", "_102737_", "_102740_", "_102741_",
  "_102742_", "_102743_", "_102744_", "_102848_", "_102849_", "_102850_", "_102851_", "_102872_",
  "_102873_", "_102874_", "_102875_", "_102876_", "_102877_", "_102878_", "_102879_", "_102880_",
  "_102881_", "_102882_", "_102883_", "_102884_", "_102885_", "_102886_", "_102887_", "_102888_",
  "_102889_", "_102890_", "_102891_", "_102892_", "_102894_", "_102895_", "_102896_", "_102897_",
  "_102898_", "_102899_", "_102900_", "_102901_", "_102902_", "_102903_", "_102904_", "_103199_",
  "_103200_", "_103201_", "_103202_", "_103203_", "_103204_", "_103205_", "_103206_", "_103207_",
  "_103208_", "_103414_", "_103415_", "_103416_", "_103417_", "_103475_", "_103480_", "_103481_",
  "_103482_", "_103483_", "_103484_", "_103485_", "_103486_", "_103487_", "_103488_", "_103489_",
  "_103490_", "_103491_", "_103504_", "_107699_", "_107701_", "_107708_", "_107709_", "_108392_",
  "_108393_", "_108394_", "_108395_", "_108397_", "_108398_", "_108420_", "_108421_", "_108422_",
  "_108549_", "_108597_", "_108764_", "_108765_", "_108766_", "_108767_", "_108768_", "_108769_",
  "_108770_", "_108771_", "_108772_", "_108773_", "_108774_", "_108775_", "_108776_", "_108777_",
  "_108778_", "_108779_", "_108780_", "_109008_", "_109024_", "_111715_", "_111716_", "_112208_",
  "_112261_", "_112262_", "_112818_", "_112819_", "_112826_", "_112837_", "_112838_", "hold10627",
  "hold10628", "hold10637", "hold10638", "hold10639", "hold10640", "hold10769", "rebuffer1828", "rebuffer2498",
  "rebuffer2499", "rebuffer2500", "rebuffer2501", "rebuffer2502", "rebuffer2503", "rebuffer2508", "rebuffer2509", "rebuffer2510",
  "remap6472", "remap6473",
  # a setup buffer of the ECO's repair that is taken out again (build/clip/eco/unbuffered.txt) is
  # not listed: the start layout never held it, and a name that matches no change fails this check
]
reason = "functional ECO on the leakage ECO's layout: new cells in free sites, touched nets routed again, every other start cell and the grid in place; the 20 new flops of the CLIP register are new sinks on existing clock-tree leaves, and the removed cells are the old next-state logic of the changed registers, which the ECO leaves without a load"

# COUNT STOP
# The stop at 0xFFFF takes 66,000 clean samples, so it runs on the RTL alone.

[[extra_bench]]
top = "lubin_nlec_tb"
files = ["build/clip/src/tb/lubin_nlec_tb.sv"]
inc = ["build/clip/src/tb"]
plusargs = ["+test=clip_stop +cases=build/clip/src/tests/cases"]

# ECO TARGETS
# Setup at SS keeps 15 ps and hold at FF 5 ps; the workload power at TT is
# at most 71.2 mW.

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
