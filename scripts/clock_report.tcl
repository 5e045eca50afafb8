source scripts/handoff_design.tcl

# STAND-ALONE CONSTRAINTS AND WIRES
read_checked_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set handle [open $::env(CLOCK_SINKS) w]

# CLOCKS
foreach clock [get_clocks *] {
    puts $handle "clock\t[get_name $clock]\t[get_property $clock period]"
}

# REGISTERS ON PORT PATHS
# Every register that captures from an input or launches to an output, from
# the constrained paths (case analysis and exceptions count).
set on_ports {}
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
foreach end $ends {
    set pin [get_property $end endpoint]
    if {[$pin instance] ne "NULL"} { dict set on_ports [get_full_name [$pin instance]] 1 }
}
set ends [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000 \
    -unique_paths_to_endpoint]
foreach end $ends {
    set pin [get_property $end startpoint]
    if {[$pin instance] ne "NULL"} { dict set on_ports [get_full_name [$pin instance]] 1 }
}

# REGISTERS BEHIND A CLOCK GATE
# Traced from each gate's output through the tree's buffers and inverters,
# and through gates below it.
set gated {}
set queue [get_pins -of_objects $clock_gates -filter "lib_pin_name == GCLK"]
while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [$load instance]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[get_property $cell is_clock_gate]} {
            lappend queue {*}[get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
        } else {
            dict set gated [get_full_name $load] 1
        }
    }
}
puts $handle "gates\t[llength $clock_gates]"

# SINKS
# The rising arrival, early and late, at every register and macro clock pin.
# A sink without a clock or without a rising arrival is written with a dash.
proc sink_line {kind pin flags} {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]
        || [string match -nocase *inf* "$early$late"]} {
        return "sink\t$kind\t[get_full_name $pin]\t-\t-\t-\t$flags"
    }
    return "sink\t$kind\t[get_full_name $pin]\t$clocks\t[format %.3f $early]\t[format %.3f $late]\t$flags"
}

foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_memory]} continue
    set flags {}
    if {[dict exists $on_ports [get_full_name $cell]]} { lappend flags port }
    if {[dict exists $gated [get_full_name $pin]]} { lappend flags gated }
    puts $handle [sink_line register $pin [join $flags ,]]
}
# The macros' clock pins are those their Liberty marks as clocks, so that a
# pin left without a clock is still counted.
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_memory]} continue
    set master [get_property $cell ref_name]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property [get_lib_pins */$master/[get_property $pin lib_pin_name]] is_clock]} {
            puts $handle [sink_line macro $pin ""]
        }
    }
}
close $handle
