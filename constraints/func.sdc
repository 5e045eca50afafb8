# Times in ps, capacitances in fF (the kit's Liberty units).

# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the test controls low. This also makes every scan_out a
# constant, since each chain end reaches its port through an AND2 with scan_en.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The scan inputs reach only SI pins, which scan_en = 0 deselects.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# CLK: REFERENCE (WEST)
set reference_ports [get_ports {ref_valid ref_i[*] ref_q[*]}]
set_input_delay {*}$core_clock -max 376 $reference_ports
set_input_delay {*}$core_clock -min 0 $reference_ports

# CLK: RECEIVE AND CLEANED RECEIVE (EAST)
set receive_ports [get_ports {rx_valid rx_i[*] rx_q[*]}]
set_input_delay {*}$core_clock -max 612 $receive_ports
set_input_delay {*}$core_clock -min 0 $receive_ports
set clean_ports [get_ports {clean_valid clean_i[*] clean_q[*]}]
set_output_delay {*}$core_clock -max 612 $clean_ports
set_output_delay {*}$core_clock -min 0 $clean_ports

# PCLK: APB4 (SOUTH)
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# CROSSINGS BETWEEN CLK AND PCLK
# The clocks are asynchronous. Every path between them enters a two-flop
# synchronizer or is bridge data held stable until a synchronized handshake
# qualifies it, so setup is bounded to one core period and hold is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and presetn are asynchronous and enter a synchronizer in each domain,
# so they keep a one-period bound and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
