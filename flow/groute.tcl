set out $::env(FLOW_DIR)
read_db $out/7_cts.odb
source flow/corners.tcl
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(RC_SETUP)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# LAYER ADJUSTMENTS
# M2 gives up the most, since every cell pin is reached through it and the
# rails take its row edges. The other layers keep a quarter for the detailed
# router's detours around the straps and vias of the grid.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# FIRST ROUTE
global_route -congestion_report_file $out/reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON ROUTES
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# ROUTE AGAIN
global_route -congestion_report_file $out/reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPORTS
report_wns > $out/reports/8_wns.txt
report_tns > $out/reports/8_tns.txt
report_worst_slack -max > $out/reports/8_worst_slack.txt
report_worst_slack -min >> $out/reports/8_worst_slack.txt
report_clock_skew > $out/reports/8_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/reports/8_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $out/reports/8_hold_paths.txt
report_design_area > $out/reports/8_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/8_electrical.txt

# SAVE
write_db $out/8_groute.odb
write_def $out/8_groute.def
