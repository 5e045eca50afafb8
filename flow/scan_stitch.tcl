# Stitch the scan flops into chains by location: SCAN_CHAINS_CORE chains on clk,
# SCAN_CHAINS_APB on pclk. scan_in[i] feeds the first SI of chain i, each QN the
# next SI, and the last QN reaches scan_out[i] through an AND2 with scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell [$iterm getInst]] }
    }
    return {}
}
proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}
proc first_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {inst} {
    set net [input_net $inst CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind what
        if {$kind eq "port"} { return $what }
        if {$kind ne "cell"} { return "" }
        set master [[$what getMaster] getName]
        if {[string match ICG* $master]} {
            set net [input_net $what CLK]
        } else {
            set net [first_input_net $what]
        }
    }
    return ""
}

# A first synchronizer stage takes its D from a flop of the other clock or from
# an asynchronous reset port, through a few gates at most (the synchronous
# reset gate among them).
proc is_sync_first {inst domain} {
    return [foreign_cone [input_net $inst D] $domain 3]
}
proc foreign_cone {net domain depth} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} { return [expr {$what in $::env(ASYNC_INPUTS)}] }
    if {$kind ne "cell"} { return 0 }
    if {[regexp {^(SDF|DFF)} [[$what getMaster] getName]]} {
        return [expr {[clock_root $what] ne $domain}]
    }
    if {$depth == 0} { return 0 }
    foreach iterm [$what getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            if {[foreign_cone [$iterm getNet] $domain [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: bands of rows from south to north, west to east and back.
proc serpentine {entries band} {
    set ordered {}
    set rows {}
    foreach entry $entries {
        lassign $entry inst x y
        dict lappend rows [expr {$y / $band}] $entry
    }
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {!$east} { set sorted [lreverse $sorted] }
        lappend ordered {*}$sorted
        set east [expr {!$east}]
    }
    return $ordered
}

# FLOPS BY CLOCK
set flops {clk {} pclk {}}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {![dict exists $flops $root]} {
        lappend unclocked [$inst getName]
        continue
    }
    lassign [centre $inst] x y
    dict lappend flops $root [list $inst $x $y]
}
if {[llength $unclocked]} {
    error "scan stitch: flops on no known clock: [lrange $unclocked 0 9]"
}

# CHAINS
# The clk flops are cut into equal slabs from west to east.
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
set slabs $::env(SCAN_CHAINS_CORE)
for {set i 0} {$i < $slabs} {incr i} {
    set first [expr {$i * $count / $slabs}]
    set last [expr {($i + 1) * $count / $slabs - 1}]
    lappend chains [list clk [serpentine [lrange $core_flops $first $last] $band]]
}
for {set i 0} {$i < $::env(SCAN_CHAINS_APB)} {incr i} {
    lappend chains [list pclk [serpentine [dict get $flops pclk] $band]]
}

# STITCH
set scan_enable [$block findNet scan_en]
set gate_master [$db findMaster $::env(SCAN_GATE_CELL)]
set record [open $::env(FLOW_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain domain entries
    set members [lmap entry $entries { lindex $entry 0 }]

    # No chain may end on a first synchronizer stage: swap the end with the
    # nearest flop before it that is none.
    set last [expr {[llength $members] - 1}]
    set end $last
    while {$end > 0 && [is_sync_first [lindex $members $end] $domain]} { incr end -1 }
    if {$end != $last} {
        set moved [lindex $members $end]
        lset members $end [lindex $members $last]
        lset members $last $moved
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: ports scan_in\[$index\] or scan_out\[$index\] are missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $net
        }
    }

    # Chain end: the port's old driver (a tie cell in the RTL) goes.
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$old getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $old }
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $port_net
    lassign [centre [lindex $members end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    puts $record "chain $index $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "scan stitch: chain $index on $domain, [llength $members] flops"
    incr index
}
close $record

# Tie cells that fed the scan outputs now drive nothing.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set idle 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set idle 0
        }
    }
    if {$idle} { odb::dbInst_destroy $inst }
}
global_connect
