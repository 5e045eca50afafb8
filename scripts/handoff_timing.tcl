source scripts/handoff_design.tcl

# STAND-ALONE CONSTRAINTS
# The SDC before the SPEF, so that its set_load is timed on the wires.
set sdc $::env(HANDOFF_SDC)
read_checked_sdc $sdc
read_spef $::env(HANDOFF_SPEF)
if {[llength [info commands at_mean_arrival]] > 0 || [namespace exists ::clock_arrival]} {
    error "$sdc brought sign-off's helper into the session"
}

# FIGURES
set figures $::env(HANDOFF_FIGURES)
write_figures $figures
set handle [open $figures a]
puts $handle "helper\tnone"
close $handle
if {![info exists ::env(HANDOFF_REPORT)]} { exit }

# BUDGETS AS WRITTEN
# Each port's delays and bounds are read back from the SDC text.
set handle [open $sdc]
set text [read $handle]
close $handle
set budgets {}
foreach line [split $text \n] {
    if {![regexp {\[get_ports \{([^\}]*)\}\]\s*$} $line -> names]} continue
    if {[regexp {^set_(?:input|output)_delay .*-(max|min) (\S+)} $line -> side value]} {
        set key $side
    } elseif {[regexp {^set_max_delay (\S+) .*-from} $line -> value]} {
        set key bound
    } else {
        continue
    }
    foreach port [get_ports $names] { dict set budgets [get_full_name $port] $key $value }
}

# PORT GROUPS
set mode $::env(HANDOFF_MODE)
if {$mode eq "func"} {
    set groups {
        reference   {ref_valid ref_i[*] ref_q[*]}
        receive     {rx_valid rx_i[*] rx_q[*]}
        clean       {clean_valid clean_i[*] clean_q[*]}
        apb_inputs  {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}
        apb_outputs {prdata[*] pready pslverr}
        resets      {rst_n presetn}
        test        {scan_en test_mode scan_in[*] scan_out[*]}
    }
} else {
    set groups {
        scan_inputs   {scan_in[*]}
        scan_outputs  {scan_out[*]}
        other_inputs  {ref_valid ref_i[*] ref_q[*] rx_valid rx_i[*] rx_q[*] psel penable pwrite paddr[*]
                       pwdata[*] pstrb[*] pprot[*] rst_n presetn scan_en test_mode}
        other_outputs {clean_valid clean_i[*] clean_q[*] prdata[*] pready pslverr}
    }
}
set placed {}
foreach {group patterns} $groups {
    foreach port [get_ports $patterns] { dict lappend placed [get_full_name $port] $group }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $placed $name] || [llength [dict get $placed $name]] != 1} {
        error "$name is not in exactly one port group"
    }
}

proc worst {values} {
    set numbers [lsearch -all -inline -not -exact $values INF]
    if {![llength $numbers]} { return "--" }
    return [format %.2f [tcl::mathfunc::min {*}$numbers]]
}

proc budget_text {budgets ports key} {
    set values {}
    foreach port $ports {
        if {[dict exists $budgets $port $key]} { lappend values [format %g [dict get $budgets $port $key]] }
    }
    if {![llength $values]} { return "--" }
    return [join [lsort -unique -real $values] /]
}

# REPORT
set corner $::env(HANDOFF_CORNER)
foreach {check side} {setup max hold min} {
    lappend summary "$check [slack_text [worst_slack -$side]] ps ([sta::endpoint_violation_count $side] violating)"
}
puts "timing $mode [string toupper $corner]: [join $summary {, }]"
set handle [open $::env(HANDOFF_REPORT) w]
puts $handle "$::env(DESIGN_TOP), $mode mode, [string toupper $corner] corner, times in ps"
puts $handle "netlist     $::env(HANDOFF_NETLIST)"
puts $handle "parasitics  $::env(HANDOFF_SPEF)"
puts $handle "constraints $sdc"
puts $handle ""
puts $handle "SUMMARY"
puts $handle [format "%-6s %12s %12s %10s" check WNS TNS violating]
foreach {check side} {setup max hold min} {
    puts $handle [format "%-6s %12s %12s %10d" $check [slack_text [worst_slack -$side]] \
        [slack_text [total_negative_slack -$side]] [sta::endpoint_violation_count $side]]
}
puts $handle ""
puts $handle "PORT GROUPS"
puts $handle "Budgets are the SDC's delays against the clock's reference pin. The"
puts $handle "resets have a bound (set_max_delay) instead. Unread ports and ports held"
puts $handle "by case analysis have no path and are not counted as timed."
puts $handle [format "%-14s %6s %6s %8s %8s %8s %12s %12s" group ports timed max min bound "worst setup" "worst hold"]
foreach {group patterns} $groups {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    set setups {}
    set holds {}
    set timed 0
    foreach name $names {
        lassign [port_slacks [get_ports $name]] setup hold
        lappend setups $setup
        lappend holds $hold
        if {$setup ne "INF" || $hold ne "INF"} { incr timed }
    }
    puts $handle [format "%-14s %6d %6d %8s %8s %8s %12s %12s" $group [llength $names] $timed \
        [budget_text $budgets $names max] [budget_text $budgets $names min] [budget_text $budgets $names bound] \
        [worst $setups] [worst $holds]]
}

foreach {check side} {setup max hold min} {
    puts $handle ""
    puts $handle "TEN WORST [string toupper $check] PATHS"
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no $check path to report" }
    puts $handle [captured [list sta::report_path_ends [lrange $ends 0 9]]]
}
close $handle
