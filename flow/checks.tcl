# Holds the placed design to the flow's own bars: every endpoint constrained,
# every constraint matched, every macro legal and every supply pin connected.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS
foreach line $::flow_sdc_faults {
    lappend faults "sdc: $line"
}
# An endpoint that check_setup calls unconstrained still passes where an
# exception times it, as set_max_delay does for the asynchronous resets.
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_clock }
puts -nonewline $setup
set heading ""
foreach line [split $setup \n] {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
        if {![string match *unconstrained* $heading]} { lappend faults "timing: $heading" }
        continue
    }
    if {![string match *unconstrained* $heading] || ![regexp {^\s+(\S+)$} $line -> name]} continue
    set object [get_ports -quiet $name]
    if {$object eq ""} { set object [get_pins -quiet $name] }
    if {$object eq ""} {
        lappend faults "timing: unconstrained endpoint $name"
        continue
    }
    with_output_to_variable path { report_checks -to $object -format end }
    if {![regexp {\((MET|VIOLATED)\)} $path]} {
        lappend faults "timing: unconstrained endpoint $name"
    }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro: $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend faults "macro: $name is turned [$inst getOrient]; its M4 pins need R0, MY, MX or R180"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro: $name overlaps $other"
        }
    }
    lappend boxes $name $box
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$open_supplies < 10} { lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
            incr open_supplies
        }
    }
}
if {$open_supplies} { lappend faults "supply: $open_supplies supply pins in all are unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply: $net fails the grid check: $message"
    }
}

# VERDICT
set handle [open $::env(FLOW_DIR)/flow_checks.txt w]
foreach fault $faults { puts $handle $fault }
close $handle
if {[llength $faults]} {
    foreach fault $faults { puts "FLOW CHECK FAIL: $fault" }
    error "flow checks: [llength $faults] faults, see flow_checks.txt"
}
puts "FLOW CHECK PASS"
