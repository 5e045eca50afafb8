set out $::env(FLOW_DIR)
read_db $out/9_route.odb
source flow/corners.tcl
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(RC_SETUP)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ROUNDS ON EXTRACTED WIRES
# Each round extracts, repairs setup, hold and limits, then routes the
# touched nets again. The fillers come out first to leave room for hold cells.
remove_fillers
source $::env(PNR_ECO_SCRIPT)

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

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_wns > $out/reports/10_wns.txt
report_tns > $out/reports/10_tns.txt
report_worst_slack -max > $out/reports/10_worst_slack.txt
report_worst_slack -min >> $out/reports/10_worst_slack.txt
report_clock_skew > $out/reports/10_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/reports/10_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $out/reports/10_hold_paths.txt
report_design_area > $out/reports/10_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/10_electrical.txt
