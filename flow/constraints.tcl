# CONSTRAINTS
# The SDC is read with its messages kept, so that a constraint that matches
# nothing fails the flow's checks. A file that defines no clock has set
# nothing that can be timed, so it stops the step.
proc read_constraints {file} {
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    if {![llength [all_clocks]]} {
        error "read_constraints: $file defines no clock"
    }
    foreach line [split $messages \n] {
        if {[regexp {not found|does nothing|matches nothing} $line]} {
            lappend ::flow_sdc_faults $line
        }
    }
}
set ::flow_sdc_faults {}
