# SETTINGS FROM MAKE
set top       $::env(DESIGN_TOP)
set out       [lindex $argv 0]
set policy    [lindex $argv 1]
set threads   $::env(FLOW_THREADS)

# LIBRARIES
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_liberty -dont_use {*_ASAP7_75t_R} $::env(LIB_DRIVER_SLOW)
foreach lib $::env(LIB_MACRO) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(MACRO_LEF) { read_lef $lef }
set_dont_use $::env(SYNTH_DONT_USE)

# HIERARCHY
# Logic is still optimised across the borders and only then grouped into the
# modules, so the cells are those of the flat run, each named after its instance.
set_keep_hierarchy -all -across

# SOURCES
set parameters {}
foreach assignment $::env(DESIGN_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters $::env(DESIGN_FILES)

# REGISTERS
# keep is the flow's policy. free lets synthesis join and drop registers, which
# shows the ones that only the keep holds.
if {$policy eq "keep"} {
    set_register_policy keep
    set_keep_registers
} elseif {$policy eq "free"} {
    set_register_policy free
} else {
    error "register policy must be keep or free, not '$policy'"
}
set_design_rules -same_polarity
set_thread_count $threads

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_HELPER_DIR) $::env(SDC_FUNC)

# CLOCK GATES
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
file mkdir $out
synthesize -removed $out/removed.tsv
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
write_netlist $out/$top.modules.v
