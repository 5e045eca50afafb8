# TIMING VIEW OF ONE CORNER
# The open timer, as sign-off times: the final netlist with the kit's LEFs
# (so that the macros are blocks), one corner's libraries, the SPEF of
# sign-off's extraction, the view constraints with the helper, the SPEF
# again. Writes the raw model of write_timing_model and a figures file that
# scripts/handoff_view.py completes the view from and the check reads:
#   worst/total/violating and port lines (as write_figures writes them),
#   period CLOCK PS       least period of the clock from its own paths,
#   leakage W             the block's leakage at this corner, macros included,
#   early PIN CLOCK EDGE LOAD PS   earliest clock-to-output at each load of
#                         the model's table, which the model leaves out,
#   pulse CLOCK SIDE PS ...        least high and low pulse at the clock pin,
#                         with the sink that sets it (see MINIMUM PULSE WIDTH).
source scripts/handoff_design.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_checked_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

set top $::env(DESIGN_TOP)
set corner $::env(HANDOFF_CORNER)
set figures $::env(HANDOFF_FIGURES)
set raw $::env(HANDOFF_RAW)

# MODEL
# Written before any other timing: written after a timing update, the
# clock-to-output tables kept the loads of that update (up to 12 ps off at
# the lightest load). The delays are then found anew for what follows.
write_timing_model -library_name ${top}_$corner $raw
sta::delays_invalid

# SLACK
write_figures $figures
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set handle [open $figures a]

# LEAST PERIOD
# From each clock's own register paths, as the view's minimum_period states.
# The timer gives it in seconds; format_time puts it in the session's unit,
# ps, as the libraries set it.
foreach clock [all_clocks] {
    set period [sta::format_time [sta::find_clk_min_period $clock 0] 3]
    if {![string is double -strict $period] || $period <= 0} {
        error "no least period for [get_name $clock] ($period)"
    }
    puts $handle "period\t[get_name $clock]\t$period"
    puts "[get_name $clock] least period $period ps"
}

# LEAKAGE
set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
puts $handle "leakage\t$leakage"
puts [format "leakage %.4f mW" [expr {$leakage * 1e3}]]

# MINIMUM PULSE WIDTH
# Found here rather than by the timer, which drops every pulse-width check of
# a clock that an exception starts from (the crossing bounds), never checks a
# clock gate and takes one of a pin's conditional groups, not the largest.
# Each pin with a pulse-width group needs its largest group at its own slew
# plus the pulse's shrink on the way to it: the late opening edge against the
# early closing edge, with the derates and no reconvergence credit.
set width_masters {}
dict for {reference count} $references {
    foreach cell [get_lib_cells -quiet */$reference] {
        foreach arcs [join [get_timing_edges -of_objects $cell]] {
            if {[$arcs role] eq "width"} { dict set width_masters $reference [[$arcs from] name] 1 }
        }
    }
}
set width_pins {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![dict exists $width_masters $master]} continue
    foreach name [dict keys [dict get $width_masters $master]] {
        lappend width_pins [get_pins -of_objects $inst -filter "lib_pin_name == $name"]
    }
}
if {![llength $width_pins]} { error "no pin of the netlist has a pulse-width group" }

set pulse {}
set largest_group {}
set largest_shrink {}
set sinks {}
foreach pin $width_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "[get_full_name $pin] has a pulse-width group and [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    set name [get_name $clock]
    set master [get_property [$pin instance] ref_name]
    dict incr sinks [list $name $master]

    # Arrivals of the falling edge are counted from the clock's own fall.
    set fall [sta::format_time [lindex [$clock waveform] 1] 6]
    set rise_late [get_property $pin arrival_max_rise]
    set rise_early [get_property $pin arrival_min_rise]
    set fall_late [expr {[get_property $pin arrival_max_fall] - $fall}]
    set fall_early [expr {[get_property $pin arrival_min_fall] - $fall}]
    if {$rise_early < 0 || $fall_early < 0 || $rise_late >= $fall} {
        error "[get_full_name $pin]: arrivals of $name [format {%.1f and %.1f} $rise_late $fall_late] ps, not those of a non-inverted clock"
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set widths {}
    foreach edge [get_timing_edges -from $pin -to $pin] {
        if {[$edge role] eq "width"} { lappend widths $edge }
    }

    # A width arc that ends on the fall is the high pulse's.
    foreach side {high low} property {delay_max_fall delay_max_rise} \
        shrink [list [expr {$rise_late - $fall_early}] [expr {$fall_late - $rise_early}]] {
        set group 0.0
        set when ""
        foreach edge $widths {
            set value [get_property $edge $property]
            if {$value > $group} {
                set group $value
                set when [$edge cond]
            }
        }
        set need [expr {$group + $shrink}]
        set key [list $name $side]
        if {![dict exists $pulse $key] || $need > [lindex [dict get $pulse $key] 0]} {
            dict set pulse $key [list $need [get_full_name $pin] $master $group $slew $shrink $when]
        }
        if {![dict exists $largest_group $key] || $group > [lindex [dict get $largest_group $key] 0]} {
            dict set largest_group $key [list $group $master]
        }
        if {![dict exists $largest_shrink $key] || $shrink > [lindex [dict get $largest_shrink $key] 0]} {
            dict set largest_shrink $key [list $shrink [get_full_name $pin]]
        }
    }
}

# The macros' Liberty has a minimum period on their clock pins but no
# pulse-width group. Such pins are counted for the view's comment.
set without {}
foreach pin [all_registers -clock_pins] {
    if {[dict exists $width_masters [get_property [$pin instance] ref_name]]} continue
    foreach clock [get_property $pin clocks] {
        dict incr without [list [get_name $clock] [get_property [$pin instance] ref_name]]
    }
}

foreach key [lsort [dict keys $pulse]] {
    lassign $key name side
    lassign [dict get $pulse $key] need pin master group slew shrink when
    puts $handle [join [list pulse $name $side [format %.5f $need] $pin $master [format %.5f $group] \
        [format %.5f $slew] [format %.5f $shrink] $when] \t]
    puts [format "%s pulse width %s %.3f ps: %.3f ps group of %s at %s plus %.3f ps shrink" \
        $name $side $need $group $master $pin $shrink]
    lassign [dict get $largest_group $key] largest owner
    puts $handle [join [list pulse_group $name $side [format %.5f $largest] $owner] \t]
    lassign [dict get $largest_shrink $key] largest owner
    puts $handle [join [list pulse_shrink $name $side [format %.5f $largest] $owner] \t]
}
dict for {key count} $sinks { puts $handle [join [list pulse_sinks {*}$key $count] \t] }
dict for {key count} $without { puts $handle [join [list pulse_without {*}$key $count] \t] }

# INPUT CHECKS
set file [open $raw]
set text [read $file]
close $file
source scripts/handoff_view_inputs.tcl

# EARLY CLOCK-TO-OUTPUT
# The model holds the late clock-to-output alone, which a top would take for
# the early one too and so read hold at its registers too well. At each load
# of the model's table, every output's earliest and latest arrival from its
# clock is found, with the delays found anew after each change of load; the
# latest must equal the model's within 0.5 ps, which shows that the two are
# measured alike. The model's arcs leave out the constraints' timing
# derates (the top applies its own), so they are taken off here too.
set table {cell_%s\(\w+\) \{\s+index_1\("([^"]+)"\);\s+values\("([^"]+)"\)}
set arcs {}
set starts [regexp -all -indices -inline {\n    pin\("[^"]+"\) \{} $text]
lappend starts [list [string length $text] [string length $text]]
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set chunk [string range $text [lindex $starts $index 0] [expr {[lindex $starts $index+1 0] - 1}]]
    set cut [string first "\n    bus(" $chunk 1]
    if {$cut > 0} { set chunk [string range $chunk 0 [expr {$cut - 1}]] }
    if {![regexp {^\n    pin\("([^"]+)"\) \{\s+direction : (\w+);} $chunk -> pin direction]} {
        error "a pin group without its direction first"
    }
    if {$direction ne "output"} continue
    set groups [regexp -all -indices -inline {timing\(\) \{} $chunk]
    lappend groups [list [string length $chunk] [string length $chunk]]
    for {set group 0} {$group < [llength $groups] - 1} {incr group} {
        set body [string range $chunk [lindex $groups $group 0] [expr {[lindex $groups $group+1 0] - 1}]]
        if {![regexp {related_pin : "([^"]+)";\s+timing_type : (\w+);} $body -> clock kind]} {
            error "$pin: a timing group without related_pin and timing_type"
        }
        if {$kind ne "rising_edge"} { error "$pin has a $kind arc, which the early arcs do not cover" }
        foreach edge {rise fall} {
            if {![regexp [format $table $edge] $body -> loads values]} {
                error "$pin: no cell_$edge table to read"
            }
            lappend arcs [list $pin $clock $edge [split [string map {" " ""} $loads] ,] \
                [split [string map {" " ""} $values] ,]]
        }
    }
}
if {![llength $arcs]} { error "$raw has no clock-to-output arc" }

proc port_arrival {clock edge port side} {
    set ends [find_timing_paths -path_delay $side -from [get_clocks $clock] -${edge}_to [get_ports $port] \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} { error "$port: [llength $ends] $side paths from $clock" }
    return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

unset_timing_derate
set loads [lindex $arcs 0 3]
set outputs [lsort -unique [lmap arc $arcs { lindex $arc 0 }]]
set worst 0.0
foreach arc $arcs {
    if {[lindex $arc 3] ne $loads} { error "[lindex $arc 0]: the model's loads differ between arcs" }
}
for {set index 0} {$index < [llength $loads]} {incr index} {
    set load [lindex $loads $index]
    set_load -pin_load $load [get_ports $outputs]
    sta::delays_invalid
    foreach arc $arcs {
        lassign $arc pin clock edge - values
        set late [port_arrival $clock $edge $pin max]
        set early [port_arrival $clock $edge $pin min]
        set gap [expr {abs($late - [lindex $values $index])}]
        set worst [expr {max($worst, $gap)}]
        if {$gap > 0.5} {
            lappend misses "$pin $edge at $load fF: latest arrival $late ps, the model's [lindex $values $index] ps"
        }
        if {$early > $late + 1e-6} { error "$pin $edge at $load fF: early $early ps after late $late ps" }
        puts $handle "early\t$pin\t$clock\t$edge\t$load\t[format %.5f $early]"
    }
}
close $handle
if {[info exists misses]} {
    puts [join [lrange $misses 0 19] \n]
    error "[llength $misses] latest arrivals differ from the model by more than 0.5 ps"
}
puts "early clock-to-output: [llength $arcs] arcs at [llength $loads] loads; late within [format %.3f $worst] ps of the model"
