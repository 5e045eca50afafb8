# SETUP AND HOLD AT THE INPUTS, WITH THE DERATES
# Sourced by scripts/handoff_view.tcl once the raw model ($raw) is written,
# with the view constraints and their timing derates in force. The model's
# setup and hold constraints are nominal: they leave out the constraints'
# ±5% derates, which sign-off applies to the block's own data and clock
# paths. A top derates the view's delay arcs but not its checks, so the
# checks must carry the derates themselves. Each input's constraint is
# measured with its input delay set to 0 on its clock and no uncertainty:
# setup = period - setup slack, hold = - hold slack. The same measurement
# without the derates must give the model's value within 0.5 ps, which shows
# that the two are measured alike; an arc where it does not keeps the
# model's value and is listed. Writes lines to $handle:
#   check PIN CLOCK KIND EDGE DERATED NOMINAL MODEL
set checks {}
set starts [regexp -all -indices -inline {\n    pin\("[^"]+"\) \{} $text]
lappend starts [list [string length $text] [string length $text]]
set scalar {%s_constraint\(scalar\) \{\s+values\("([^"]+)"\)}
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set chunk [string range $text [lindex $starts $index 0] [expr {[lindex $starts $index+1 0] - 1}]]
    set cut [string first "\n    bus(" $chunk 1]
    if {$cut > 0} { set chunk [string range $chunk 0 [expr {$cut - 1}]] }
    if {![regexp {^\n    pin\("([^"]+)"\) \{\s+direction : (\w+);} $chunk -> pin direction]} {
        error "a pin group without its direction first"
    }
    if {$direction ne "input"} continue
    set groups [regexp -all -indices -inline {timing\(\) \{} $chunk]
    lappend groups [list [string length $chunk] [string length $chunk]]
    for {set group 0} {$group < [llength $groups] - 1} {incr group} {
        set body [string range $chunk [lindex $groups $group 0] [expr {[lindex $groups $group+1 0] - 1}]]
        if {![regexp {related_pin : "([^"]+)";\s+timing_type : (\w+);} $body -> clock kind]} continue
        if {$kind ni {setup_rising hold_rising}} continue
        foreach edge {rise fall} {
            if {![regexp [format $scalar $edge] $body -> value]} {
                error "$pin: the $kind arc from $clock has no scalar ${edge}_constraint"
            }
            lappend checks [list $pin $clock $kind $edge $value]
        }
    }
}
if {![llength $checks]} { error "$raw has no setup or hold arc at an input" }

# The inputs' delays from the constraints are replaced by 0 on each clock
# of their arcs, and the clocks lose their uncertainty.
set inputs [lsort -unique [lmap check $checks { lindex $check 0 }]]
unset_input_delay [get_ports $inputs]
foreach pin $inputs {
    set clocks [lsort -unique [lmap check $checks { if {[lindex $check 0] ne $pin} continue; lindex $check 1 }]]
    set add {}
    foreach clock $clocks {
        set_input_delay 0 -clock [get_clocks $clock] {*}$add [get_ports $pin]
        set add -add_delay
    }
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc input_constraint {pin clock kind edge} {
    set side [expr {$kind eq "setup_rising" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $side -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} { return NONE }
    set slack [get_property [lindex $ends 0] slack]
    if {$side eq "max"} {
        return [expr {[get_property [get_clocks $clock] period] - $slack}]
    }
    return [expr {-$slack}]
}

sta::delays_invalid
set derated {}
foreach check $checks {
    lappend derated [input_constraint {*}[lrange $check 0 3]]
}
unset_timing_derate
sta::delays_invalid
set kept 0
set worst_gap 0.0
foreach check $checks value $derated {
    lassign $check pin clock kind edge model
    set nominal [input_constraint $pin $clock $kind $edge]
    if {$nominal eq "NONE" || $value eq "NONE" || abs($nominal - $model) > 0.5} {
        incr kept
        puts "kept: $pin $kind $edge from $clock: nominal $nominal ps, the model's $model ps"
        puts $handle "check\t$pin\t$clock\t$kind\t$edge\tNONE\t$nominal\t$model"
        continue
    }
    set worst_gap [expr {max($worst_gap, abs($nominal - $model))}]
    puts $handle "check\t$pin\t$clock\t$kind\t$edge\t[format %.5f $value]\t[format %.5f $nominal]\t$model"
}
puts "input checks: [llength $checks] constraints, [expr {[llength $checks] - $kept}] with the derates\
 (nominal within [format %.3f $worst_gap] ps of the model), $kept kept as the model has them"
