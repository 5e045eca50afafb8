set out $::env(FLOW_DIR)
read_db $out/5_global.odb
source flow/libraries.tcl
source flow/constraints.tcl
read_constraints $::env(SDC_FUNC)
source $::env(RC_SETUP)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches meets a buffer first. buffer_ports leaves out the
# test ports that func holds constant, so each of those gets one here.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set block [ord::get_db_block]
set index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set input_side [expr {[$bterm getIoType] eq "INPUT"}]
        if {$input_side != [$iterm isOutputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name port_buffer_$index -net_name port_net_$index
    incr index
}
puts "port buffers by hand: $index"

# REPAIR
# scan_en and the other test ports are under case analysis in func, so their
# nets are buffered on request: scan_en gets its tree here.
repair_design -case_ports
repair_timing -setup

# LEGALIZE
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

# REPORTS
file mkdir $out/reports
report_wns > $out/reports/6_wns.txt
report_tns > $out/reports/6_tns.txt
report_worst_slack -max > $out/reports/6_worst_slack.txt
report_worst_slack -min >> $out/reports/6_worst_slack.txt
report_checks -path_delay max -path_group clk -group_path_count 200 -format end > $out/reports/6_clk_ends.txt
report_checks -path_delay max -path_group clk -group_path_count 5 -fields {slew capacitance fanout} > $out/reports/6_clk_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/reports/6_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $out/reports/6_hold_paths.txt
report_failing_paths -format tsv -file $out/reports/6_failing.tsv
report_design_area > $out/reports/6_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_electrical.txt

# SAVE
write_db $out/6_place.odb
write_def $out/6_place.def
write_verilog $out/6_place.v
