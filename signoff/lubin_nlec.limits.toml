kind = "block"
kit = "asap7"
cells = 102000                  # ceiling: twice the planned 51,000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 2.0

[timing]
max_delay_ns = 0.941            # crossings and asynchronous inputs: one core period

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# PORTS

[[timing.port]]
name = ["rx_valid", "rx_i", "rx_q"]
modes = ["func"]
input_ns = [0.0, 0.612]

[[timing.port]]
name = ["clean_valid", "clean_i", "clean_q"]
modes = ["func"]
output_ns = [0.0, 0.612]

[[timing.port]]
name = ["ref_valid", "ref_i", "ref_q"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS

[[goal]]
figure = "bench_cycles_per_sample"
max = 5.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 480

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# OUTLINE
# Fixed at RTL freeze: a 3:2 die of 207.36 x 138.24 um, long side east-west,
# which puts the measured cell, scan and macro area at 52% of the core.

[[goal]]
figure = "die_area_um2"
min = 28600
max = 28700
