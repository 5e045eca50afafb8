rtl/lubin_tables_pkg.sv
rtl/lubin_front_pkg.sv
rtl/lubin_clock_gate.sv
rtl/lubin_tp_ram.sv
models/fakeregfile_64x64.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/lubin_basis.sv
rtl/lubin_analysis.sv
rtl/lubin_fft_butterfly.sv
rtl/lubin_fft.sv
rtl/lubin_front.sv
tests/unit/front/lubin_front_tb.sv
