# PROCEDURES OF THE HAND-OFF SESSIONS
# Shared by the plain timing sessions (scripts/handoff_design.tcl) and the
# layout tool's view session (flow/handoff.tcl).

# CAPTURED OUTPUT
# OpenSTA's with_output_to_variable catches an error inside its body and
# returns it as text, so the output is taken here and an error still stops.
proc captured {body} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} result]
    set text [sta::redirect_string_end]
    if {$failed} { error $result }
    return $text
}

# CONSTRAINTS
# A name that matches nothing stops the session.
proc read_checked_sdc {path} {
    set messages [captured [list read_sdc $path]]
    puts -nonewline $messages
    foreach line [split $messages \n] {
        if {[regexp {not found|does nothing|matches nothing} $line]} { error "$path: $line" }
    }
}

# FIGURES
# Worst, total and count of violations each way, and the worst setup and hold
# slack of every port. A port's slack property reads 0 for a port held by case
# analysis, and minus its arrival for an unread input, so a value at or below
# 0 is checked by a path search. The hold side is searched too where setup
# found no path. A port without a path reads INF.
proc slack_text {value} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        return [string map {inf INF Inf INF} $value]
    }
    return [format %.3f $value]
}

proc searched_slack {port side} {
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $way $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return INF }
    return [slack_text [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]]
}

# A path from an input that ends at a pin with no capture clock stops at a
# gate that the mode's constants block, as a reset does at the test-mode mux
# in func. No check lies behind that pin and a view has no arc for it, so the
# setup slack of an input is that of its paths that end at a check.
proc checked_setup_slack {port} {
    set slacks {}
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end target_clk] eq "NULL"} continue
        lappend slacks [get_property $end slack]
    }
    if {![llength $slacks]} { return INF }
    return [slack_text [tcl::mathfunc::min {*}$slacks]]
}

proc port_slacks {port} {
    if {[get_property $port direction] eq "input"} {
        set setup [checked_setup_slack $port]
    } else {
        set setup [slack_text [get_property $port slack_max]]
        if {$setup ne "INF" && $setup <= 0} { set setup [searched_slack $port max] }
    }
    set hold [slack_text [get_property $port slack_min]]
    if {$setup eq "INF" || ($hold ne "INF" && $hold <= 0)} { set hold [searched_slack $port min] }
    return [list $setup $hold]
}

proc write_figures {path} {
    set handle [open $path w]
    foreach {check side} {setup max hold min} {
        puts $handle "worst\t$check\t[slack_text [worst_slack -$side]]"
        puts $handle "total\t$check\t[slack_text [total_negative_slack -$side]]"
        puts $handle "violating\t$check\t[sta::endpoint_violation_count $side]"
    }
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        puts $handle "port\t[get_full_name $port]\t[join [port_slacks $port] \t]"
    }
    close $handle
}
