rtl/lubin_tables_pkg.sv
rtl/lubin_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/lubin_synthesis_clip.sv
rtl/lubin_synthesis_butterfly.sv
rtl/lubin_synthesis_idft.sv
rtl/lubin_synthesis_lane.sv
rtl/lubin_synthesis.sv
tests/unit/synthesis/lubin_synthesis_tb.sv
