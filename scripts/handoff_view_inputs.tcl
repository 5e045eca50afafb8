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
# that the two are measured alike, or the session stops. Writes lines to
# $handle:
#   check PIN CLOCK KIND EDGE DERATED NOMINAL MODEL BOUND
# with BOUND the max-delay bound in ps for an arc measured against it, or -.
package require json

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

proc picoseconds {seconds} {
    return [sta::format_time $seconds 6]
}

# MAX-DELAY BOUND
# The resets' paths end under a set_max_delay from the port that ignores the
# clock latency, so their arcs are measured against that bound and count no
# latency, as sign-off times them. The model's writer counts it there as at
# any clock check, which the nominal measurement repeats for the comparison.
# A path end does not give its bound, so it is read from the json report,
# which has four digits, and serves only to tell whether the latency counts.
proc bound_of {end} {
    sta::set_report_path_format json
    set text [captured { sta::report_path_ends [list $end] }]
    sta::set_report_path_format full
    set bound [picoseconds [dict get [lindex [dict get [json::json2dict $text] checks] 0] path_delay]]
    set required [expr {[picoseconds [$end data_required_time]] + [picoseconds [$end margin]]}]
    set latency [picoseconds [$end target_clk_delay]]
    if {abs($required - $bound) < 0.5} { return [list $required 0] }
    if {abs($required - $latency - $bound) < 0.5} { return [list [expr {$required - $latency}] 1] }
    error "[get_full_name [get_property $end endpoint]]: required time $required ps, from neither the\
        [format %.3f $bound] ps bound nor the bound and the $latency ps latency"
}

# Returns the constraint as the view constraints time it, the same in the
# model's form (latency always counted, over every endpoint, as the model's
# writer takes it) and the bound, or - where the path ends at a clock check.
proc input_constraint {pin clock kind edge} {
    set side [expr {$kind eq "setup_rising" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $side -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "$pin $kind $edge from $clock: no $side path to measure" }
    set end [lindex [lsort -real -index 1 [lmap end $ends { list $end [get_property $end slack] }]] 0 0]
    if {![$end is_path_delay]} {
        set slack [get_property $end slack]
        if {$side eq "max"} {
            set value [expr {[get_property [get_clocks $clock] period] - $slack}]
        } else {
            set value [expr {-$slack}]
        }
        return [list $value $value -]
    }
    if {$side ne "max"} { error "$pin $kind $edge from $clock ends under a min-delay bound, which is not measured" }

    lassign [bound_of $end] bound counted
    set value -1e30
    set model -1e30
    foreach end [find_timing_paths -path_delay max -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_path_delay]} { error "$pin $kind $edge from $clock: paths both under the bound and not" }
        set points [get_property $end points]
        set through [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]
                           + [picoseconds [$end margin]]}]
        set latency [picoseconds [$end target_clk_delay]]
        set value [expr {max($value, $through - ($counted ? $latency : 0))}]
        set model [expr {max($model, $through - $latency)}]
    }
    return [list $value $model $bound]
}

sta::delays_invalid
set derated {}
foreach check $checks {
    lappend derated [input_constraint {*}[lrange $check 0 3]]
}
unset_timing_derate
sta::delays_invalid
set differing {}
set worst_gap 0.0
set bounded 0
foreach check $checks measured $derated {
    lassign $check pin clock kind edge model
    lassign $measured value - bound
    set nominal [lindex [input_constraint $pin $clock $kind $edge] 1]
    set gap [expr {abs($nominal - $model)}]
    if {$gap > 0.5} {
        lappend differing "$pin $kind $edge from $clock: nominal [format %.3f $nominal] ps, the model's $model ps"
        continue
    }
    set worst_gap [expr {max($worst_gap, $gap)}]
    if {$bound ne "-"} {
        incr bounded
        set bound [format %.3f $bound]
        puts [format "bound: %s %s %s from %s: %.3f ps with the derates against the %s ps bound (model %s ps)" \
            $pin $kind $edge $clock $value $bound $model]
    }
    puts $handle "check\t$pin\t$clock\t$kind\t$edge\t[format %.5f $value]\t[format %.5f $nominal]\t$model\t$bound"
}
if {[llength $differing]} {
    puts [join [lrange $differing 0 19] \n]
    error "[llength $differing] of [llength $checks] input constraints differ from the model by more than 0.5 ps"
}
puts "input checks: [llength $checks] constraints with the derates, $bounded of them against a max-delay bound\
 (nominal within [format %.3f $worst_gap] ps of the model)"
