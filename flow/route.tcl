set out $::env(FLOW_DIR)
read_db $out/8_groute.odb
source flow/corners.tcl
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(RC_SETUP)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# GUIDES
# The placement of stage 8 is routed globally once more, with the same
# adjustments, to give the detailed router its guides.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# DETAILED ROUTE
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/reports/9_route_drc.rpt -verbose 1 {*}$::env(PNR_ROUTE_ARGS)

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check can find
# nothing and no diodes are inserted.
check_antennas

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. The taps stay where they are.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# SAVE
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/9_route.odb
write_def $out/9_route.def
write_verilog $out/9_route.v

# TIMING ON EXTRACTED WIRES
source flow/extract.tcl
report_wns > $out/reports/9_wns.txt
report_tns > $out/reports/9_tns.txt
report_worst_slack -max > $out/reports/9_worst_slack.txt
report_worst_slack -min >> $out/reports/9_worst_slack.txt
report_clock_skew > $out/reports/9_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/reports/9_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $out/reports/9_hold_paths.txt
report_design_area > $out/reports/9_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/9_electrical.txt
