# SETTINGS FROM MAKE
set top       $::env(DESIGN_TOP)
set out       $::env(SYNTH_DIR)
set threads   $::env(FLOW_THREADS)

# LIBRARIES
# The slow corner's LVT and SLVT cells come first, so they set the units, and the
# macros' views last. The RVT buffers are read only for the port drivers of the SDC.
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_liberty -dont_use {*_ASAP7_75t_R} $::env(LIB_DRIVER_SLOW)
foreach lib $::env(LIB_MACRO) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(MACRO_LEF) { read_lef $lef }
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set parameters {}
foreach assignment $::env(DESIGN_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters $::env(DESIGN_FILES)

# REGISTERS
# Every register of the RTL keeps its own cell and polarity, so that the
# equivalence and structure checks pair them by name and the outline does not
# move when a constant register later gets a driver.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_HELPER_DIR) $::env(SDC_FUNC)

# CLOCK GATES
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
# SYNTH_LIKE names the choices of an earlier run, whose operators and register
# polarities a patched copy then follows, so that its netlist can be proved
# against the earlier one's layout. Every run writes its own choices.
file mkdir $out
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    synthesize -stages $out/stages -like $::env(SYNTH_LIKE)
} else {
    synthesize -stages $out/stages
}
report_choices > $out/choices.txt
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
