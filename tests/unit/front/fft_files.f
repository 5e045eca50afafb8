rtl/lubin_tables_pkg.sv
rtl/lubin_front_pkg.sv
rtl/lubin_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/lubin_fft_butterfly.sv
rtl/lubin_fft.sv
tests/unit/front/lubin_fft_tb.sv
