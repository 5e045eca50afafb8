rtl/lubin_tables_pkg.sv
rtl/lubin_kernel_pkg.sv
rtl/lubin_clock_gate.sv
rtl/lubin_hist_ram.sv
rtl/lubin_tp_ram.sv
models/fakeram7_256x32.sv
models/fakeregfile_64x64.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/lubin_sched.sv
rtl/lubin_history.sv
rtl/lubin_regfile.sv
rtl/lubin_lane.sv
rtl/lubin_weights.sv
rtl/lubin_step.sv
rtl/lubin_error.sv
rtl/lubin_kernel.sv
tests/unit/kernel/lubin_kernel_tb.sv
