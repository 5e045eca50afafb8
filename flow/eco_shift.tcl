set out $::env(FLOW_DIR)
read_db $out/10_eco.odb
source flow/corners.tcl
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
source $::env(RC_SETUP)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# HOLD IN SHIFT
# The scan inputs are constant in func, so their paths into the first flop of
# each chain are timed only here. Hold alone is repaired: shift setup has
# most of its 10 ns to spare and says nothing about func.
source flow/extract.tcl
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/reports/10_shift_drc.rpt -verbose 1 {*}$::env(PNR_ROUTE_ARGS)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set ::env(ROUTE_CHECK_REPORT) $out/reports/10_final_drc.rpt
source $::env(PNR_ROUTE_CHECK_SCRIPT)

# SAVE
write_db $out/10_final.odb
write_def $out/10_final.def
write_verilog $out/10_final.v

# SHIFT TIMING ON EXTRACTED WIRES
source flow/extract.tcl
report_worst_slack -max > $out/reports/10_shift_worst_slack.txt
report_worst_slack -min >> $out/reports/10_shift_worst_slack.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $out/reports/10_shift_hold_paths.txt
