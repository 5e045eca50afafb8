source scripts/handoff_procs.tcl

# DESIGN
# The cell LEFs are read only where the tool builds a database from the
# netlist (openroad). The macros are then blocks, which sign-off's port
# helper leaves out of the mean clock arrival, as it does at sign-off.
if {[info exists ::env(HANDOFF_LEFS)]} {
    foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
}
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_TOP)

# LIBRARIES
# An instance that joins a net must have a Liberty cell in the libraries
# read, or the timer takes it for a black box with a warning only (a list
# that loses a flavour). Fill and tap cells join no net and have none.
set references {}
foreach inst [get_cells *] { dict incr references [get_property $inst ref_name] }
set unmatched {}
dict for {reference count} $references {
    if {[llength [get_lib_cells -quiet */$reference]]} continue
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $reference" *]]
    if {[llength [get_nets -quiet -of_objects $pins]]} { dict set unmatched $reference $count }
}
if {[dict size $unmatched]} {
    set count [tcl::mathop::+ {*}[dict values $unmatched]]
    set names [lrange [lsort [dict keys $unmatched]] 0 4]
    error "$count instances have no Liberty cell in the libraries read ([dict size $unmatched] cells: [join $names {, }])"
}

# CLOCK GATES
# With SE held at 1 (scan_en in shift), the kit's ICG views pass no rising
# edge in OpenSTA, which would leave every register behind a gate unclocked.
# SE is held at 0 on the gates' own pins instead, in every mode, so the
# clock arc is timed as sign-off times it. ENA keeps its gating checks. In
# shift, OpenSTA warns once per gate that the pin's value differs from the
# propagated one.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7*"]
if {[llength $clock_gates] > 0} {
    set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}
