# CONSTRAINTS
# The SDC is read with its messages kept, so that a constraint that matches
# nothing fails the flow's checks.
proc read_constraints {file} {
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    foreach line [split $messages \n] {
        if {[regexp {not found|does nothing|matches nothing} $line]} {
            lappend ::flow_sdc_faults $line
        }
    }
}
set ::flow_sdc_faults {}
