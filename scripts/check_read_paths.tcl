foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_liberty $::env(LIB_DRIVER_SLOW)
foreach lib $::env(LIB_MACRO) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_TOP)
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }

set mode $::env(CHECK_MODE)
proc result {status text} {
    puts "MODE $::mode $status: $text"
    exit 0
}

# PAIRS
# Lane l reads the half of term l mod 2; sample_i takes bits 11:0 of the
# entry and sample_q bits 23:12. The netlist's own fan-in must agree.
set operands {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^u_kernel\.g_lane\[(\d+)\]\.u_lane\.sample_([iq])\[(\d+)\]} $name -> lane part bit]} {
        lappend operands [list $name $lane $part $bit]
    }
}
if {[llength $operands] == 0 || [llength $operands] % 24} {
    result FAIL "found [llength $operands] sample operand flops, not 24 a lane"
}

set pairs {}
foreach operand $operands {
    lassign $operand name lane part bit
    set term [expr {$lane % 2 ? 5 : 3}]
    set entry_bit [expr {$part eq "i" ? $bit : $bit + 12}]
    set expected {}
    for {set entry 0} {$entry < 8} {incr entry} {
        lappend expected "u_kernel.u_regfile.g_entry\[$entry\].term$term\[$entry_bit\]"
    }
    set found {}
    foreach pin [get_fanin -to [get_pins $name/D] -flat -startpoints_only -trace_arcs all] {
        set start [get_full_name $pin]
        if {[regexp {^(u_kernel\.u_regfile\.g_entry\[\d+\]\.term\d\[\d+\])[^/]*/CLK$} $start -> entry]} {
            lappend found $entry
            lappend pairs [list $start $name/D]
        }
    }
    if {[lsort $found] ne [lsort $expected]} {
        result FAIL "$name is read from [llength $found] entries ([lrange [lsort $found] 0 2] ...), not the eight of term $term bit $entry_bit"
    }
}

# PATHS
# Each pair must be one setup check of clk in group clk, captured one period
# after launch. A false path or case analysis removes the path, a multicycle
# moves the capture edge and a max delay replaces the edge by its own bound.
proc check_pairs {pairs} {
    set faults {}
    set rows {}
    set period [expr {[[get_clocks clk] period] * 1e12}]
    foreach pair $pairs {
        lassign $pair from to
        set ends [list -from [get_pins $from] -to [get_pins $to]]
        with_output_to_variable text [list report_checks {*}$ends -path_delay max -format full_clock -digits 2]
        if {[string match "*No paths found*" $text]} {
            with_output_to_variable text [list report_checks {*}$ends -unconstrained -format end]
            lappend faults "$from -> $to: [expr {[string match *unconstrained* $text] ? "unconstrained" : "no path"}]"
            continue
        }
        if {![regexp -line {^Path Group: (.*)$} $text -> group]
            || ![regexp -line {^\s*([-\d.]+)\s+data required time} $text -> required]
            || ![regexp -line {^\s*([-\d.]+)\s+slack} $text -> slack]} {
            lappend faults "$from -> $to: cannot read the report ([string range [string trim $text] 0 200])"
            continue
        }
        set edges [regexp -all -inline -line {^\s*[-\d.]+\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
        if {[regexp -line {^\s*[-\d.]+\s+[-\d.]+\s+(max_delay|min_delay)} $text -> bound]} {
            lappend faults "$from -> $to: bounded by a $bound of its own"
            continue
        }
        if {[llength $edges] != 8} {
            lappend faults "$from -> $to: no launch and capture edge in the report"
            continue
        }
        lassign [lrange $edges 4 7] -> edge clock direction
        if {$group ne "clk" || $clock ne "clk" || $direction ne "rise"} {
            lappend faults "$from -> $to: group $group, captured by the $direction edge of $clock"
        } elseif {abs($edge - $period) > 0.01} {
            lappend faults [format "%s -> %s: captured at %.1f ps, the period is %.1f ps" $from $to $edge $period]
        }
        lappend rows [list $from $to $edge $required $slack]
    }
    return [list $faults $rows $period]
}

proc summary {rows} {
    set required [lmap row $rows { lindex $row 3 }]
    set slacks [lmap row $rows { lindex $row 4 }]
    set edges [lsort -unique -real [lmap row $rows { lindex $row 2 }]]
    set worst [lindex [lsort -real -index 4 $rows] 0]
    return [list [tcl::mathfunc::min {*}$required] [tcl::mathfunc::max {*}$required] \
                 [tcl::mathfunc::min {*}$slacks] $edges $worst]
}

lassign [check_pairs $pairs] faults rows period
set count [llength $pairs]
puts "mode $mode: $count pairs from a register-file entry to a lane sample operand, clk period [format %.1f $period] ps"

if {[llength $rows] == $count && [llength $faults] == 0} {
    lassign [summary $rows] low high slack edges worst
    lassign $worst from to
    puts [format "group clk, setup, capture edge %s ps, required time %.1f to %.1f ps, least slack %.1f ps" \
              [join $edges /] $low $high $slack]
    report_checks -from [get_pins $from] -to [get_pins $to] -path_delay max -format full_clock
    result PASS [format "%d pairs are setup paths of clk, group clk, captured at the full period %.1f ps, required %.1f to %.1f ps" \
                     $count $period $low $high]
}

# SHIFT-LIKE MODES
# Where the mode holds scan_en at 1, every operand flop takes SI and its D pin
# is no endpoint at all. That is the mode's own setting, not an exception on
# the read path: lift it and the pairs must be ordinary paths again.
set held 0
foreach operand $operands {
    if {[sta::pin_sim_logic_value [get_pins [lindex $operand 0]/SE]] eq "1"} { incr held }
}
if {$held == [llength $operands] && [llength $rows] == 0} {
    puts "no pair is timed: scan_en = 1 holds SE of all $held operand flops, so D is deselected"
    unset_case_analysis [get_ports scan_en]
    lassign [check_pairs $pairs] lifted_faults lifted_rows
    if {[llength $lifted_faults] == 0 && [llength $lifted_rows] == $count} {
        lassign [summary $lifted_rows] low high slack edges
        puts [format "with scan_en free: group clk, setup, capture edge %s ps, required %.1f to %.1f ps, least slack %.1f ps" \
                  [join $edges /] $low $high $slack]
        result PASS [format "no read path in this mode (scan_en = 1 deselects D); with scan_en free all %d pairs are setup paths of clk captured at %.1f ps" \
                         $count $period]
    }
    set faults $lifted_faults
}

foreach fault [lrange $faults 0 19] { puts "fault: $fault" }
result FAIL "[lindex $faults 0] ([llength $faults] of $count pairs are not ordinary setup paths of clk)"
