set out $::env(ECO_DIR)
set target $::env(ECO_SETUP_TARGET)

# LIBRARIES OF BOTH CORNERS, ALL THREE FLAVOURS
define_corners slow fast
foreach lib $::env(ECO_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_LIB_FAST) { read_liberty -corner fast $lib }
foreach lib $::env(LIB_MACRO) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

# RELEASED LAYOUT, FUNC CONSTRAINTS AND ITS EXTRACTED WIRES
# The swaps leave every wire as it is, so one extraction serves all rounds.
read_db $::env(ECO_START)
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef -corner slow $out/start.spef
read_spef -corner fast $out/start.spef
set block [ord::get_db_block]
set db [ord::get_db]

proc worst {delay scene} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc leakage {scene} {
    set total 0.0
    foreach inst [get_cells *] {
        if {[get_property $inst liberty_cell] eq ""} continue
        set total [expr {$total + [lindex [sta::instance_power $inst [sta::find_scene $scene]] 2]}]
    }
    return $total
}

# CLOCK NETWORK
# Buffers and gates from the clock ports to the register and macro clock pins
# are held, so that insertion delay and skew stay as the released tree has
# them. The walk goes forward from the ports and stops at every register and
# macro; a clock gate is part of the network and is passed through.
set pending {}
foreach port {clk pclk} { lappend pending [[$block findBTerm $port] getNet] }
array set held {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists held($name)] || [[$inst getMaster] isBlock]} continue
        set cell [get_cells $name]
        if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
        set held($name) [[$inst getMaster] getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
puts "ECO clock network: [array size held] cells held"

# TWINS
# A master may be swapped only for one of the same size whose pins have the
# same names and shapes, so that no wire needs to move.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [lsort $boxes]]
    }
    return [lsort $shapes]
}

set flavours {R L SL}
array set twin {}
proc twins {master_name} {
    global db twin flavours
    if {[info exists twin($master_name)]} { return $twin($master_name) }
    set found {}
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem]} {
        set master [$db findMaster $master_name]
        foreach flavour $flavours {
            set other [$db findMaster $stem$flavour]
            if {$other eq "NULL" || [get_lib_cells -quiet */$stem$flavour] eq ""} { lappend found {}; continue }
            if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
                || [pin_shapes $other] ne [pin_shapes $master]} { lappend found {}; continue }
            lappend found $stem$flavour
        }
    }
    set twin($master_name) $found
    return $found
}

# CANDIDATES
# Every logic cell outside the clock network whose flavour is above RVT and
# whose twins exist. level is its flavour's place in {R L SL}.
array set original {}
array set level {}
array set choices {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[info exists held($name)] || [$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} continue
    set start [lsearch $flavours $flavour]
    if {$start == 0} continue
    set names [twins [$master getName]]
    if {[lindex $names 0] eq ""} continue
    set original($name) $start
    set level($name) $start
    set choices($name) $names
}
puts "ECO candidates: [array size original]"

proc set_level {name new} {
    global level choices
    if {$level($name) == $new} { return 0 }
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $choices($name) $new]] 0]
    set level($name) $new
    return 1
}

set before_slow [worst max slow]
set before_hold [worst min fast]
set before_leak [leakage slow]
puts [format "ECO before: setup slow %.2f ps, hold fast %.2f ps, leakage slow %.4f mW" $before_slow $before_hold [expr {$before_leak * 1e3}]]

# ROUNDS
# Each round lowers by one flavour every candidate whose worst path has more
# slack than the round's bar, then raises again those of the round's changes
# that lie on a path under the target, until none is left. The bars fall from
# round to round, so the cells of the slackest paths go first.
proc cell_slack {name} {
    set worst {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The cells that can have slowed a path: those on it, then those around it.
# These are the other loads of its nets (a larger pin load) and two levels of
# the fan-in of its cells' inputs, because the timer carries the worst slew of
# any input to an output, so a slower side input slows the path too.
proc path_cells {end} {
    set on {}
    set inputs {}
    set around {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin instance]
        lappend on [get_full_name $inst]
        if {[get_property $pin direction] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend around [get_full_name [get_property $load instance]]
            }
        } else {
            lappend inputs {*}[get_pins -quiet -of_objects $inst -filter "direction == input"]
        }
    }
    if {[llength $inputs]} {
        foreach inst [get_fanin -to $inputs -levels 2 -only_cells] { lappend around [get_full_name $inst] }
    }
    return [list $on $around]
}

set round 0
foreach {from bars} [list 2 $::env(ECO_BARS_SLVT) 1 $::env(ECO_BARS_LVT)] {
    foreach bar $bars {
        incr round
        array unset snapshot
        array set snapshot [array get level]
        set changed {}
        foreach name [array names level] {
            if {$level($name) != $from} continue
            set slack [cell_slack $name]
            if {$slack ne "" && $slack < $bar} continue
            set_level $name [expr {$from - 1}]
            lappend changed $name
        }
        array unset fresh
        foreach name $changed { set fresh($name) 1 }
        set raised 0
        while 1 {
            set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $target]
            if {![llength $ends]} break
            set count 0
            set stale 0
            foreach end $ends {
                lassign [path_cells $end] on around
                set names [lmap name $on { expr {[info exists fresh($name)] ? $name : [continue]} }]
                if {![llength $names]} {
                    set names [lmap name $around { expr {[info exists fresh($name)] ? $name : [continue]} }]
                }
                # Ends that none of this round's cells explain take back earlier
                # rounds' swaps on their paths, or else around them, one flavour
                # at a time.
                if {![llength $names]} {
                    incr stale
                    set earlier [lmap name $on { expr {[info exists level($name)] && $level($name) < $original($name) ? $name : [continue]} }]
                    if {![llength $earlier]} {
                        set earlier [lmap name $around { expr {[info exists level($name)] && $level($name) < $original($name) ? $name : [continue]} }]
                    }
                    foreach name [lsort -unique $earlier] { incr count [set_level $name [expr {$level($name) + 1}]] }
                    continue
                }
                foreach name $names {
                    if {![info exists fresh($name)]} continue
                    set_level $name $from
                    unset fresh($name)
                    incr count
                }
            }
            incr raised $count
            # Ends that no swap on or around their paths explains are slowed
            # from further off. The round is then taken back whole, to the
            # flavours that met the target at its start.
            if {!$count} {
                set restored 0
                foreach name [array names level] {
                    if {$level($name) != $snapshot($name)} { incr restored [set_level $name $snapshot($name)] }
                }
                set changed {}
                set raised 0
                puts [format "ECO round %d: %d ends under the target, none of them with a swapped cell on or around its path; the round is taken back, %d cells restored, setup slow %.2f ps" \
                          $round [llength $ends] $restored [worst max slow]]
                break
            }
            if {$stale} { puts "ECO round $round: $stale ends under the target raised earlier swaps" }
        }
        puts [format "ECO round %d: %s to %s above %s ps, %d cells lowered, %d raised again, setup slow %.2f ps, leakage slow %.4f mW" \
                  $round [lindex $flavours $from] [lindex $flavours $from-1] $bar [llength $changed] $raised [worst max slow] \
                  [expr {[leakage slow] * 1e3}]]
    }
}

# RESULT
set shares {0 0 0}
foreach name [array names level] { lset shares $level($name) [expr {[lindex $shares $level($name)] + 1}] }
set swapped 0
foreach name [array names level] { if {$level($name) != $original($name)} { incr swapped } }
set after_leak [leakage slow]
puts [format "ECO after: setup slow %.2f ps, hold fast %.2f ps, leakage slow %.4f mW (%.1f%% less), %d cells swapped, R/L/SL %s" \
          [worst max slow] [worst min fast] [expr {$after_leak * 1e3}] [expr {100.0 * (1 - $after_leak / $before_leak)}] $swapped $shares]

# SWAPS AND REPORTS
set swaps [open $out/swaps.tsv w]
puts $swaps "instance\tfrom\tto"
foreach name [lsort [array names level]] {
    if {$level($name) == $original($name)} continue
    puts $swaps "$name\t[lindex $choices($name) $original($name)]\t[lindex $choices($name) $level($name)]"
}
close $swaps
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded > $out/hold.rpt

# SAVE
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
