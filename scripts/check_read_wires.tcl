read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(MACRO_LEF) { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(CHECK_LIMIT_UM)

proc verdict {status text} {
    puts "CHECK read-wires $status: $text"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

# REGISTERS
# DEF names escape the brackets, so the patterns take an optional backslash.
set entries {}
set lanes {}
set operands {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_kernel\.u_regfile\.g_entry\\?\[\d+\\?\]\.term[35]\\?\[\d+\\?\]} $name]} {
        dict set entries $inst 1
    } elseif {[regexp {^u_kernel\.g_lane\\?\[(\d+)\\?\]\.u_lane\.sample_[iq]\\?\[\d+\\?\]} $name -> lane]} {
        lappend operands $inst
        dict incr lanes $lane
    }
}
set lane_count [dict size $lanes]
if {[dict size $entries] != 384 || [llength $operands] != 24 * $lane_count || $lane_count == 0} {
    verdict FAIL "found [dict size $entries] register-file entry flops and [llength $operands] sample operand flops in $lane_count lanes (expected 384 and 24 a lane)"
}

# READ CONE
# A net belongs to a read port when it lies between an entry flop and a sample
# operand flop. Nets that reach only other flops (the scheduler's entry
# address) are the select logic and are left out.
proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]
}

proc reaches_entry {net depth} {
    global entries reach
    if {[dict exists $reach $net]} { return [dict get $reach $net] }
    set found 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
        set inst [$driver getInst]
        if {[dict exists $entries $inst]} {
            set found 1
        } elseif {![is_register $inst] && $depth < 40} {
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL"} {
                    if {[reaches_entry $input [expr {$depth + 1}]]} { set found 1 }
                }
            }
        }
    }
    dict set reach $net $found
    return $found
}

set reach {}
set read_nets {}
foreach operand $operands {
    set data [$operand findITerm D]
    if {$data eq "NULL" || [set net [$data getNet]] eq "NULL"} {
        verdict FAIL "[$operand getName] has no D net"
    }
    if {![reaches_entry $net 0]} {
        verdict FAIL "[$operand getName] is not reached from any register-file entry"
    }
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $read_nets $net]} continue
        dict set read_nets $net [$operand getName]
        set inst [[$net getFirstOutput] getInst]
        if {[dict exists $entries $inst]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [reaches_entry $input 0]} {
                lappend pending $input
            }
        }
    }
}

# LENGTHS
# With routing, a net's figure is all of its wire. Without, it is the
# half-perimeter of its pins, which is only an estimate of the route.
set routed 0
foreach net [dict keys $read_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { incr routed }
}
set total [dict size $read_nets]
if {$routed > 0 && $routed < $total} {
    verdict FAIL "$routed of $total read-port nets are routed: the DEF is routed only in part"
}
set mode [expr {$routed ? "routed" : "estimate"}]

set longest 0
set longest_net ""
set entry_longest 0
set mux_longest 0
foreach net [dict keys $read_nets] {
    if {$routed} {
        set length [expr {double([[$net getWire] getLength]) / $dbu}]
    } else {
        set box [$net getTermBBox]
        set length [expr {double([$box dx] + [$box dy]) / $dbu}]
    }
    set driver [[$net getFirstOutput] getInst]
    if {[dict exists $entries $driver]} {
        set entry_longest [expr {max($entry_longest, $length)}]
    } else {
        set mux_longest [expr {max($mux_longest, $length)}]
    }
    lappend lengths [list $length [$net getName] [$driver getName] [dict get $read_nets $net]]
}

# REPORT
set lengths [lsort -real -decreasing -index 0 $lengths]
puts "read-port nets: $total ([llength $operands] sample operand flops in $lane_count lanes), figures: $mode"
puts [format "longest net driven by an entry flop: %.1f um" $entry_longest]
puts [format "longest net driven by the read mux: %.1f um" $mux_longest]
puts "longest nets:"
foreach item [lrange $lengths 0 9] {
    lassign $item length name driver operand
    puts [format "  %7.1f um  %s  from %s  to %s" $length $name $driver $operand]
}

lassign [lindex $lengths 0] longest name driver operand
set figure [format "longest read-port net %.1f um (%s, to %s), limit %s um" $longest $name $operand $limit]
if {$longest >= $limit} {
    verdict FAIL "$figure[expr {$routed ? "" : ", half-perimeter estimate on a placed DEF"}]"
}
if {!$routed} {
    verdict PASS "estimate only: $figure by half-perimeter, the DEF has no routing"
}
verdict PASS "$figure, routed"
