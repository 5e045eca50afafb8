set out $::env(FLOW_DIR)
read_db $out/6_place.odb
source flow/corners.tcl
source flow/constraints.tcl
read_constraints $::env(SDC_FUNC)
source $::env(RC_SETUP)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc is_repeater {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }
proc is_flop {inst} { regexp {^(DFF|SDF)} [[$inst getMaster] getName] }
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and hung on the nearest leaf of the register tree after it.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend macro_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off: [llength $macro_pins]"

# CLOCK TREE
# Skew is bounded so that the builder does not spend it on data paths. The
# sink slew aim keeps the register clock pins under 60 ps at the typical
# corner with the slow corner's margin.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    {*}$::env(PNR_CTS_ARGS)

# MACROS ONTO THE REGISTER TREE
# Each macro gets a buffer of its own at its clock pins, driven from the net
# above the nearest register leaf, so that it is clocked at the leaves' level.
# A leaf is a net that a tree buffer drives, reaches registers and leads back
# to the clock port through buffers alone, not through a clock gate.
proc root_of {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [$inst getName] }
    return [root_of [input_net $inst]]
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}
set leaves {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    foreach iterm [$net getITerms] {
        if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} { lappend leaves $net; break }
    }
}
set macro_clocks {}
foreach entry $macro_pins {
    lassign $entry iterm source
    dict lappend macro_clocks [[$iterm getInst] getName] $entry
}
set index 0
dict for {name entries} $macro_clocks {
    lassign [lindex $entries 0] iterm source
    lassign [$iterm getAvgXY] found px py
    set best NULL
    set best_distance 1e30
    foreach net $leaves {
        if {[root_of $net] ne $source} continue
        lassign [[[driver_of $net] getInst] getLocation] bx by
        set distance [expr {abs($bx - $px) + abs($by - $py)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq "NULL"} { error "no register leaf of $source for $name" }
    set parent [input_net [[driver_of $best] getInst]]
    set pins {}
    foreach entry $entries {
        set pin [lindex $entry 0]
        $pin connect $parent
        lappend pins $name/[[$pin getMTerm] getName]
    }
    # The buffer stands in the pin channel, just outside the halo.
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set side [expr {abs($px - [$box xMin]) < abs($px - [$box xMax]) ? -1 : 1}]
    set x [expr {double($px) / $dbu + $side * ($::env(MACRO_HALO) + 1.0)}]
    set y [expr {double($py) / $dbu}]
    insert_buffer -load_pins $pins -buffer_cell $::env(CTS_MACRO_BUFFER) -location [list $x $y] \
        -buffer_name macro_clock_$index -net_name macro_clock_net_$index
    puts [format "macro clock %s on its own buffer from %s, %.1f um from the nearest leaf buffer" \
        $name [$parent getName] [expr {$best_distance / double($dbu)}]]
    incr index
}

# NETS LEFT WITHOUT A TREE
# The builder leaves a small clock net behind a gate or at a port unbuffered;
# each gets one buffer so that every register hangs on a tree.
set index 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
    }
    if {$sinks == 0} continue
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_LEAF_BUFFER) \
        -buffer_name clock_leaf_$index -net_name clock_leaf_net_$index
    puts "clock leaf buffer on [$net getName] ($sinks registers)"
    incr index
}
repair_clock_nets
source flow/scan_reorder.tcl

# BUDGETS FROM THE BUILT TREE
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew > $out/reports/7_skew_before_repair.txt
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Setup is judged at the slow corner and hold at the fast one. The hold margin
# covers the difference between estimated and extracted wires.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_clock_skew > $out/reports/7_skew.txt
report_wns > $out/reports/7_wns.txt
report_tns > $out/reports/7_tns.txt
report_worst_slack -max > $out/reports/7_worst_slack.txt
report_worst_slack -min >> $out/reports/7_worst_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/reports/7_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $out/reports/7_hold_paths.txt
report_design_area > $out/reports/7_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/7_electrical.txt

# SAVE
write_db $out/7_cts.odb
write_def $out/7_cts.def
write_verilog $out/7_cts.v
