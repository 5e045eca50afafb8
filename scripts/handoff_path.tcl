# ONE PATH ON ONE EXTRACTION
# Times the worst func setup path, or the path named in PATH_IN, on the SPEF
# in HANDOFF_SPEF, and writes its slack and every point (pin, net, arrival,
# transition) to PATH_OUT. Runs in either timer:
#   PATH_SESSION=open    netlist and LEFs, SPEF, SDC with the helper, SPEF
#                        again (the order that sign-off reads them in);
#   PATH_SESSION=layout  the routed database, the view constraints, the SPEF
#                        (the order of the hand-off's view sessions).
# A path in PATH_IN that the session cannot find stops it. Of the worst path
# of each group, the one with the least slack is taken.
if {$::env(PATH_SESSION) eq "open"} {
    source scripts/handoff_design.tcl
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_checked_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)
} elseif {$::env(PATH_SESSION) eq "layout"} {
    read_db $::env(HANDOFF_ODB)
    foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)
} else {
    error "PATH_SESSION is $::env(PATH_SESSION), not open or layout"
}

if {[info exists ::env(PATH_IN)] && $::env(PATH_IN) ne ""} {
    set handle [open $::env(PATH_IN)]
    set pins {}
    foreach line [split [read $handle] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "point"} { lappend pins [lindex $fields 1] }
    }
    close $handle
    if {[llength $pins] < 2} { error "$::env(PATH_IN) holds no path" }
    set through {}
    foreach pin [lrange $pins 1 end-1] { lappend through -through [get_pins $pin] }
    set ends [find_timing_paths -path_delay max -from [get_pins [lindex $pins 0]] {*}$through \
        -to [get_pins [lindex $pins end]] -group_path_count 1 -sort_by_slack]
} else {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
}
if {![llength $ends]} { error "found no path" }
set end [lindex $ends 0]

set handle [open $::env(PATH_OUT) w]
puts $handle "slack\t[format %.3f [get_property $end slack]]"
puts $handle "startpoint\t[get_full_name [get_property $end startpoint]]"
puts $handle "endpoint\t[get_full_name [get_property $end endpoint]]"
foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set net [get_net -quiet -of_objects $pin]
    set name [expr {$net eq "" ? "-" : [get_full_name $net]}]
    set transition [get_property $pin slew_max]
    puts $handle "point\t[get_full_name $pin]\t$name\t[format %.3f [get_property $point arrival]]\t$transition"
}
close $handle
puts "path slack [format %.3f [get_property $end slack]] written to $::env(PATH_OUT)"
