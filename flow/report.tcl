set out $::env(FLOW_DIR)
read_db $out/10_final.odb
source flow/corners.tcl
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(RC_SETUP)

# FUNC TIMING ON EXTRACTED WIRES
source flow/extract.tcl
report_wns > $out/reports/10_wns.txt
report_tns > $out/reports/10_tns.txt
report_worst_slack -max > $out/reports/10_worst_slack.txt
report_worst_slack -min >> $out/reports/10_worst_slack.txt
report_clock_skew > $out/reports/10_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/reports/10_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $out/reports/10_hold_paths.txt
report_design_area > $out/reports/10_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/10_electrical.txt
