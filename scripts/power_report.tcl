# LIBRARIES AND LAYOUT
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
foreach lef $::env(POWER_LEFS) { read_lef $lef }
read_def $::env(POWER_DEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# PARASITICS
set spef $::env(POWER_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider eq ""} { error "$spef has no *DIVIDER line" }
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# ACTIVITY
# The file fills an array in ::so and applies it to every pin and port it
# names when sourced.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set table [open $::env(POWER_TABLE) w]
puts $table "corner\t$::env(POWER_CORNER)"
puts $table "entries\t[array size ::so::activity]"

# Pins on the clock network take the clock's activity. The timer keeps no
# activity on a macro output, whatever the file sets, because the macro views
# time it from the clock, and the pins on the net it drives follow it.
set origins {}
set unknown {macro 0 driven 0 other 0}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[[$pin instance] liberty_cell] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "unknown"} continue
    set sources [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[get_property [$pin instance] is_memory] && [get_property $pin direction] eq "output"} {
        dict incr unknown macro
    } elseif {[llength $sources] == 1 && [get_property [[lindex $sources 0] instance] is_memory]} {
        dict incr unknown driven
    } else {
        dict incr unknown other
    }
}
dict for {origin count} $origins { puts $table "origin\t$origin\t$count" }
puts $table "unknown\t[join [dict values $unknown] \t]"
set ports 0
foreach port [all_inputs] {
    if {[lindex [get_property $port activity] 2] eq "user"} { incr ports }
}
puts $table "inputs\t$ports"
if {![dict exists $origins user]} {
    close $table
    error "$::env(POWER_ACTIVITY) annotates no pin"
}

# CLOCK NETWORK
# The fan-in is taken from the drivers of the register and macro clock nets,
# because get_fanin returns only the pin itself from a register's clock pin.
# It passes a clock gate from GCLK to CLK alone, so no enable logic comes in.
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
foreach cell [get_cells *] {
    if {![get_property $cell is_memory]} continue
    set master [get_property $cell ref_name]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property [get_lib_pins */$master/[get_property $pin lib_pin_name]] is_clock]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
set drivers {}
foreach pin [dict values $sinks] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] $driver
    }
}
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
# The top, which holds the clock ports, comes back with the cells.
set fanin 0
set clock_cells {}
foreach cell [get_fanin -to [dict values $drivers] -flat -only_cells] {
    if {[get_property $cell is_hierarchical]} continue
    incr fanin
    set name [get_full_name $cell]
    if {[string match ICGx* [get_property $cell ref_name]] || ![dict exists $registers $name]} {
        dict set clock_cells $name 1
    }
}
puts $table "clock\t[dict size $sinks]\t[dict size $drivers]\t$fanin"

# LEF CLASSES
set classes {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { dict set classes [$master getName] [$master getType] }
}

# POWER
# One line for each instance, in W: internal, switching, leakage, total.
set scene [sta::cmd_scene]
set count 0
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set liberty [expr {[$inst liberty_cell] ne "NULL"}]
    set powers [sta::instance_power $inst $scene]
    puts $table [join [list inst [string map {\\ {}} $name] $master [dict get $classes $master] $liberty \
        [dict exists $registers $name] [dict exists $clock_cells $name] {*}$powers] \t]
    incr count
}
puts $table "design\t[join [lrange [sta::design_power $scene] 0 3] \t]"
puts $table "end\t$count"
close $table
