# Reorder each chain once the tree is built, so that a flop's SI comes from a
# flop on the same clock leaf wherever it can. Links between leaves carry the
# leaves' skew, and in the first layout 79% of them needed hold buffers while
# no link inside a leaf did. The first and last flop of each chain stay, so
# the ports, the output gate and the chain record keep their connections.
set block [ord::get_db_block]

# The next flop on a chain, through the port buffers and any buffers or
# inverters that repair has put on a link.
proc scan_next {net {depth 4}} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    if {$depth == 0} { return NULL }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [scan_next [$output getNet] [expr {$depth - 1}]]
                    if {$found ne "NULL"} { return $found }
                }
            }
        }
    }
    return NULL
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# CHAINS AS STITCHED
set chains {}
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set members {}
    set inst [scan_next [$port getNet]]
    while {$inst ne "NULL"} {
        lappend members $inst
        set inst [scan_next [[$inst findITerm QN] getNet]]
    }
    if {[llength $members] < 2} { error "scan reorder: chain $index holds [llength $members] flops" }
    lappend chains $members
}
if {![llength $chains]} { error "scan reorder: no chain found" }

# ORDER BY LEAF
# Leaves are taken nearest first from where the chain stands, and the flops
# of a leaf nearest first as well.
set index 0
set links_before 0
set links_after 0
foreach members $chains {
    set first [lindex $members 0]
    set last [lindex $members end]
    set leaves [dict create]
    set position [dict create]
    foreach inst [lrange $members 1 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        dict set position $inst [scan_centre $inst]
    }
    set previous $first
    foreach inst [lrange $members 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr links_before }
        set previous $inst
    }

    set order [list $first]
    set here [scan_centre $first]
    while {[dict size $leaves]} {
        set best_leaf ""
        set best_distance 1e30
        dict for {leaf flops} $leaves {
            foreach inst $flops {
                set distance [scan_distance $here [dict get $position $inst]]
                if {$distance < $best_distance} { set best_distance $distance; set best_leaf $leaf }
            }
        }
        set flops [dict get $leaves $best_leaf]
        dict unset leaves $best_leaf
        while {[llength $flops]} {
            set best 0
            set best_distance 1e30
            for {set i 0} {$i < [llength $flops]} {incr i} {
                set distance [scan_distance $here [dict get $position [lindex $flops $i]]]
                if {$distance < $best_distance} { set best_distance $distance; set best $i }
            }
            set inst [lindex $flops $best]
            set flops [lreplace $flops $best $best]
            lappend order $inst
            set here [dict get $position $inst]
        }
    }
    lappend order $last
    if {[llength $order] != [llength $members]} {
        error "scan reorder: chain $index has [llength $members] flops, the new order [llength $order]"
    }

    # RELINK
    for {set i 1} {$i < [llength $order]} {incr i} {
        set source [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
        [[lindex $order $i] findITerm SI] connect $source
    }
    set previous $first
    foreach inst [lrange $order 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr links_after }
        set previous $inst
    }
    puts "scan reorder: chain $index, [llength $order] flops"
    incr index
}
puts "scan reorder: links between clock leaves $links_before before, $links_after after"
