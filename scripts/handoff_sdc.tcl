source scripts/handoff_design.tcl

# CONSTRAINTS WITH THE HELPER
# As at sign-off: the SPEF first, so that the helper measures the routed
# tree, then the SDC, then the SPEF again, because a set_load read after the
# SPEF is timed wrongly until it is read once more.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_checked_sdc $::env(HANDOFF_SDC_SOURCE)
read_spef $::env(HANDOFF_SPEF)

# SLACK
set figures $::env(HANDOFF_FIGURES)
write_figures $figures

# REFERENCE PINS AND REGISTER ARRIVALS
# The helper's pin for each clock, as the session holds it, and the early and
# late rising arrival at every register, from which the stand-alone SDC takes
# one pin for all corners.
set written [file rootname $figures].sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle
set pins {}
foreach {line clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict lappend pins $clock $pin
}
set handle [open $figures a]
foreach clock [lsort [dict keys $pins]] {
    set found [lsort -unique [dict get $pins $clock]]
    if {[llength $found] != 1} { error "$clock has the reference pins $found" }
    puts $handle "reference\t$clock\t[lindex $found 0]"
}
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_memory]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || [string match -nocase *inf* "$early$late"]} continue
    puts $handle "arrival\t[get_full_name $pin]\t$clocks\t[format %.4f $early]\t[format %.4f $late]"
}
close $handle
