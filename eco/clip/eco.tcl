set out $::env(CLIP_ECO_DIR)

# LIBRARIES AND THE RELEASED LAYOUT
define_corners slow fast
foreach lib $::env(CLIP_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(CLIP_LIB_FAST) { read_liberty -corner fast $lib }
foreach lib $::env(LIB_MACRO) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(CLIP_START)
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef -corner slow $::env(CLIP_START_SPEF)
source $::env(RC_SETUP)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set handle [open $out/start_cells.txt w]
foreach inst [$block getInsts] { puts $handle [$inst getName] }
close $handle

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "clip eco: no instance $name in the release layout" }
    return $inst
}

# PATCH
set flop_lines {}
set cell_lines {}
set reconnect_lines {}
set handle [open $::env(CLIP_PATCH)]
while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        flop { lappend flop_lines [lrange $fields 1 end] }
        cell { lappend cell_lines [lrange $fields 1 end] }
        reconnect { lappend reconnect_lines [lrange $fields 1 end] }
        default { error "clip eco: unknown patch line: $line" }
    }
}
close $handle

# TIMING OF THE RELEASE NETS
# Of release nets that carry the same signal, a new pin takes the one that is
# earliest once its distance is priced in; a release net with little slack
# gives its new pins a buffer of their own. Both are read before the first edit.
array set arrival {}
array set spare {}
foreach fields [concat $flop_lines $cell_lines $reconnect_lines] {
    foreach item [split [join $fields ,] ",="] {
        if {[string match pin:* $item] && ![info exists arrival($item)]} {
            set pin [get_pins [string range $item 4 end]]
            set value [get_property $pin arrival_max]
            set arrival($item) [expr {$value eq "" || $value eq "INF" ? 0 : $value}]
            set value [get_property $pin slack_max]
            set spare($item) [expr {$value eq "" || $value eq "INF" ? 1e9 : $value}]
        }
    }
}

# The routes of every net whose pins change are made anew at the end of this
# session; the session has to be open before the first edit.
global_route -start_incremental

# A reference is a new net, or one or more release nets found by their driver
# (an instance pin or an input port) that carry the same signal.
proc candidates {field} {
    set found {}
    foreach item [split $field ,] {
        if {[string match port:* $item]} {
            set bterm [$::block findBTerm [string range $item 5 end]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clip eco: no port net for $item" }
            lappend found [list [$bterm getNet] [bterm_point $bterm] 0 1e9 port]
        } elseif {[string match pin:* $item]} {
            set slash [string last / $item]
            set inst [find_inst [string range $item 4 [expr {$slash - 1}]]]
            set iterm [$inst findITerm [string range $item [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clip eco: no net on $item" }
            lappend found [list [$iterm getNet] [centre $inst] $::arrival($item) $::spare($item) pin]
        } else {
            error "clip eco: bad reference $item"
        }
    }
    return $found
}

proc bterm_point {bterm} {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {0 0}
}

# NEW INSTANCES AND NETS
set new_insts {}
array set new_net {}
proc net_for {field} {
    if {[string match new:* $field]} {
        set name [string range $field 4 end]
        if {![info exists ::new_net($name)]} {
            if {[$::block findNet $name] ne "NULL"} { error "clip eco: net $name exists already" }
            set ::new_net($name) [odb::dbNet_create $::block $name]
        }
        return $::new_net($name)
    }
    return ""
}

proc make_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "clip eco: no master $master_name" }
    if {[$::block findInst $name] ne "NULL"} { error "clip eco: instance $name exists already" }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_insts $inst
    return $inst
}

# Pins on release nets wait until the new cell has a place, so that the
# best of the equal nets can be taken.
set pending_pins {}
proc attach {inst pin field} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "clip eco: [[$inst getMaster] getName] has no pin $pin" }
    set net [net_for $field]
    if {$net ne ""} {
        $iterm connect $net
    } else {
        lappend ::pending_pins [list $iterm [candidates $field]]
    }
}

array set scan_cell {}
foreach pair $::env(SCAN_CELL_MAP) {
    lassign [split $pair :] plain scan
    set scan_cell($plain) $scan
}

set new_flops {}
foreach fields $flop_lines {
    lassign $fields name master neighbour data output
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem flavour
    if {![info exists scan_cell($stem)]} { error "clip eco: no scan twin for $master" }
    set inst [make_inst $scan_cell($stem)_ASAP7_75t_$flavour $name]
    attach $inst D [string range $data 2 end]
    attach $inst QN [string range $output 3 end]
    set reference [find_inst $neighbour]
    [$inst findITerm CLK] connect [[$reference findITerm CLK] getNet]
    lappend new_flops [list $inst $reference]
}
puts "clip eco: [llength $new_flops] new flops"

foreach fields $cell_lines {
    set inst [make_inst [lindex $fields 1] [lindex $fields 0]]
    foreach item [lrange $fields 2 end] {
        set equal [string first = $item]
        attach $inst [string range $item 0 [expr {$equal - 1}]] [string range $item [expr {$equal + 1}] end]
    }
}
puts "clip eco: [expr {[llength $new_insts] - [llength $new_flops]}] new gates"

# Changed registers: the next state comes from the new cone. The old next-state
# logic is swept once every new pin is connected.
set touched {}
set reconnected {}
set old_data {}
foreach fields $reconnect_lines {
    lassign $fields name pin field
    set iterm [[find_inst $name] findITerm $pin]
    lappend touched [$iterm getNet]
    lappend old_data [$iterm getNet]
    $iterm disconnect
    lappend reconnected [list $iterm $field]
}

# PLACES
# Each new cell aims at the mean place of the pins it connects to; new cells
# that connect to new cells follow each other in a few rounds.
array set aim {}
foreach item $new_flops {
    lassign $item inst reference
    set aim([$inst getName]) [centre $reference]
}
proc pin_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[info exists ::aim([$peer getName])]} {
                lappend points $::aim([$peer getName])
            } elseif {![info exists ::new_inst([$peer getName])]} {
                lappend points [centre $peer]
            }
        }
    }
    foreach item $::pending_pins {
        lassign $item iterm choices
        if {[$iterm getInst] ne $inst} continue
        set x 0
        set y 0
        foreach choice $choices {
            lassign [lindex $choice 1] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        lappend points [list [expr {$x / [llength $choices]}] [expr {$y / [llength $choices]}]]
    }
    return $points
}
array set new_inst {}
foreach inst $new_insts { set new_inst([$inst getName]) 1 }
foreach item $reconnected {
    lassign $item iterm field
    set net [net_for $field]
    if {$net ne ""} {
        $iterm connect $net
    } else {
        lappend pending_pins [list $iterm [candidates $field]]
    }
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_insts {
        if {[string match SDFH* [[$inst getMaster] getName]]} continue
        set points [pin_points $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set aim([$inst getName]) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# FREE SITES
source eco/clip/sites.tcl
site_map $block
set removed_fillers 0
foreach inst $new_insts {
    incr removed_fillers [place_near $inst {*}$aim([$inst getName])]
}
puts "clip eco: $removed_fillers fillers removed"

set names {}
foreach inst $new_insts { dict set names [$inst getName] 1 }
legalize $block $names

# EQUAL NETS
set chosen {}
set wire_cost [expr {$::env(CLIP_WIRE_COST) / double($dbu)}]
foreach item $pending_pins {
    lassign $item iterm choices
    lassign [centre [$iterm getInst]] x y
    set best {}
    # An input port is reached through its port buffer wherever the release
    # has one; otherwise it gets a new one below.
    set inside [lsearch -all -inline -exact -index 4 $choices pin]
    if {[llength $inside]} { set choices $inside }
    foreach choice $choices {
        lassign $choice net point late slack
        lassign $point px py
        set cost [expr {$late + $wire_cost * (abs($px - $x) + abs($py - $y))}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $slack] }
    }
    dict lappend chosen [lindex $best 1] $iterm
    set slack_of([lindex $best 1]) [lindex $best 2]
}

# A release net that would take many new pins, or any on a path with little
# slack, drives them through one buffer beside its driver, so that its own
# paths keep their speed. An input port always does, through a port buffer.
set split_master $::env(CLIP_SPLIT_BUFFER)
set split_count 0
set split_insts {}
dict for {net iterms} $chosen {
    lappend touched $net
    set port [expr {[llength [$net getBTerms]] > 0}]
    if {!$port && [llength $iterms] < $::env(CLIP_SPLIT_LOADS) && $slack_of($net) >= $::env(CLIP_SPLIT_SLACK)} {
        foreach iterm $iterms { $iterm connect $net }
        continue
    }
    incr split_count
    set buffer [make_inst [expr {$port ? $::env(PORT_BUFFER) : $split_master}] "clip_eco_split_$split_count"]
    set output [odb::dbNet_create $block "clip_eco_split_net_$split_count"]
    set new_net([$output getName]) $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms { $iterm connect $output }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver ne ""} {
        lassign [centre $driver] x y
    } else {
        lassign [bterm_point [lindex [$net getBTerms] 0]] x y
    }
    incr removed_fillers [place_near $buffer $x $y]
    lappend split_insts $buffer
}
if {[llength $split_insts]} {
    set names {}
    foreach inst $split_insts { dict set names [$inst getName] 1 }
    legalize $block $names
}
puts "clip eco: $split_count release nets drive their new pins through a buffer"

# DEAD START GATES
# A start gate whose outputs drive nothing after the rewiring is removed, and
# so is each gate behind it that then drives nothing. Registers, clock gates
# and macros stay; so does the release's own unloaded logic, which lies on no
# old data net.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}
set removed {}
set gone_nets {}
set pending $old_data
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $gone_nets $net] >= 0 || [loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [info exists new_inst([$driver getName])]} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [regexp {^(ICG|TIE)} [$master getName]]} continue
    set outputs {}
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { lappend outputs $other } else { lappend inputs $other }
    }
    if {[llength [lmap other $outputs { if {[loads $other]} { set other } else continue }]]} continue
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach other $outputs {
        lappend gone_nets $other
        odb::dbNet_destroy $other
    }
    foreach other $inputs {
        lappend touched $other
        lappend pending $other
    }
}
set touched [lmap net $touched { if {[lsearch -exact $gone_nets $net] >= 0} continue; set net }]
set handle [open $out/removed_cells.txt w]
foreach item [lsort -index 0 $removed] { puts $handle [join $item " "] }
close $handle
puts "clip eco: [llength $removed] start gates without a load removed"

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# CLOCK LEAVES
# A new flop takes the leaf of the nearest start flop that has the same clock
# source as its reference register (the same clock gate, or the port through
# buffers alone). A leaf takes no more sinks than the largest leaf that a
# buffer of its driver's master had in the release, so that its slew and
# delay stay in the tree's range; where no leaf of the source has room, the
# nearest takes the flop and the log says so.
proc clock_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} { return [$net getName] }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
    }
}
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
    }
    return port
}
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}
array set source_of {}
array set leaf_limit {}
array set new_source {}
foreach item $new_flops {
    lassign $item inst reference
    set new_source([$inst getName]) [clock_source [[$reference findITerm CLK] getNet]]
    [$inst findITerm CLK] disconnect
}
set start_flops {}
foreach inst [$block getInsts] {
    if {[info exists new_inst([$inst getName])] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    set name [$leaf getName]
    if {![info exists source_of($name)]} {
        set source_of($name) [clock_source $leaf]
        set driver [leaf_driver $leaf]
        set count [sinks $leaf]
        if {![info exists leaf_limit($driver)] || $count > $leaf_limit($driver)} { set leaf_limit($driver) $count }
    }
    lappend start_flops [list $inst $source_of($name)]
}
foreach item [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    lassign $item inst reference
    set source $new_source([$inst getName])
    set nearest {}
    set roomy {}
    foreach start $start_flops {
        lassign $start other other_source
        if {$other_source ne $source} continue
        set far [distance $other $inst]
        set leaf [[$other findITerm CLK] getNet]
        if {$nearest eq "" || $far < [lindex $nearest 0]} { set nearest [list $far $leaf] }
        if {[sinks $leaf] >= $leaf_limit([leaf_driver $leaf])} continue
        if {$roomy eq "" || $far < [lindex $roomy 0]} { set roomy [list $far $leaf] }
    }
    if {$nearest eq ""} { error "clip eco: no start flop shares the clock source $source of [$inst getName]" }
    if {$roomy eq ""} {
        puts "clip eco: no leaf of $source has room for [$inst getName]; it takes the nearest, [[lindex $nearest 1] getName]"
        set roomy $nearest
    }
    [$inst findITerm CLK] connect [lindex $roomy 1]
}
set leaves {}
foreach item $new_flops {
    dict incr leaves [[[lindex $item 0] findITerm CLK] getNet]
}
dict for {leaf count} $leaves {
    puts "clip eco: leaf [$leaf getName] takes $count new flops, [sinks $leaf] sinks"
}

# SCAN
# The chains are read from the layout: scan_in[i], then QN to SI flop by flop,
# through the port buffer, hold buffers and inverter pairs on the way.
proc next_on_chain {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return ""
}
proc chain_of {index} {
    set bterm [$::block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set members {}
    while 1 {
        set next [next_on_chain $net]
        if {$next eq ""} break
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    return $members
}
set records {}
set handle [open $::env(CLIP_START_CHAINS)]
while {[gets $handle line] >= 0} { lappend records [split $line " "] }
close $handle

array set chain_members {}
array set chain_domain {}
foreach record $records {
    lassign $record word index domain length
    set chain_members($index) [chain_of $index]
    set chain_domain($index) $domain
    if {[llength $chain_members($index)] != $length} {
        error "clip eco: chain $index has [llength $chain_members($index)] flops, its record $length"
    }
}
proc domain_of {inst} {
    foreach index [array names ::chain_members] {
        if {[lsearch -exact $::chain_members($index) $inst] >= 0} { return $::chain_domain($index) }
    }
    error "clip eco: [$inst getName] is on no chain"
}

# New flops go into the shortest chain of their clock's domain. Of chains that
# tie, the one that the new flops reach with the least added wire is taken.
# Each new flop goes between the two consecutive members nearest to it, new
# ones included, so that flops of different units get splices of their own.
proc splice {members flops} {
    set cost 0
    foreach inst $flops {
        set best {}
        for {set position 0} {$position < [llength $members] - 1} {incr position} {
            set a [lindex $members $position]
            set b [lindex $members $position+1]
            set added [expr {[distance $a $inst] + [distance $inst $b] - [distance $a $b]}]
            if {$best eq "" || $added < [lindex $best 0]} { set best [list $added $position] }
        }
        set cost [expr {$cost + [lindex $best 0]}]
        set members [linsert $members [expr {[lindex $best 1] + 1}] $inst]
    }
    list $cost $members
}

set groups {}
foreach item $new_flops {
    lassign $item inst reference
    dict lappend groups [domain_of $reference] $inst
}
dict for {domain flops} $groups {
    set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
    set least ""
    foreach index [array names chain_members] {
        if {$chain_domain($index) ne $domain} continue
        set length [llength $chain_members($index)]
        if {$least eq "" || $length < $least} { set least $length }
    }
    set chosen {}
    foreach index [lsort -integer [array names chain_members]] {
        if {$chain_domain($index) ne $domain || [llength $chain_members($index)] != $least} continue
        lassign [splice $chain_members($index) $flops] cost members
        puts [format "clip eco: chain %d (%s, %d flops) takes the new flops with %.1f um of added scan wire" \
            $index $domain $least [expr {$cost / double($dbu)}]]
        if {$chosen eq "" || $cost < [lindex $chosen 0]} { set chosen [list $cost $index $members] }
    }
    lassign $chosen cost shortest members
    array unset is_new
    foreach inst $flops { set is_new([$inst getName]) 1 }

    # Each run of new flops takes the link into the release flop after it,
    # with the hold buffers in front of that flop.
    for {set position 1} {$position < [llength $members]} {incr position} {
        set inst [lindex $members $position]
        if {![info exists is_new([$inst getName])] || [info exists is_new([[lindex $members $position-1] getName])]} continue
        set run {}
        while {[info exists is_new([[lindex $members $position] getName])]} {
            lappend run [lindex $members $position]
            incr position
        }
        set after [lindex $members $position]
        set tail [$after findITerm SI]
        set link [$tail getNet]
        lappend touched $link
        $tail disconnect
        foreach inst $run {
            [$inst findITerm SI] connect $link
            set link [[$inst findITerm QN] getNet]
            if {$link eq "NULL"} {
                set link [odb::dbNet_create $block "[regsub -all {[\\\[\]$.]} [$inst getName] _]_scan"]
                [$inst findITerm QN] connect $link
            }
        }
        $tail connect $link
        puts "clip eco: [llength $run] flops into chain $shortest before [$after getName]"
    }

    # Scan enable from the release flop of the chain nearest to each new one.
    foreach inst $flops {
        set nearest {}
        foreach other $chain_members($shortest) {
            set far [distance $other $inst]
            if {$nearest eq "" || $far < [lindex $nearest 0]} { set nearest [list $far $other] }
        }
        set enable [[[lindex $nearest 1] findITerm SE] getNet]
        [$inst findITerm SE] connect $enable
        lappend touched $enable
        lappend touched [[$inst findITerm CLK] getNet]
    }

    set chain_members($shortest) $members
    puts [format "clip eco: %d flops into chain %d (%s), now %d, %.1f um of added scan wire" \
        [llength $flops] $shortest $domain [llength $members] [expr {$cost / double($dbu)}]]
}

set handle [open $out/scan_chains.txt w]
foreach record $records {
    lassign $record word index domain
    set members $chain_members($index)
    puts $handle "chain $index $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $handle

# SUPPLIES AND WIRES
# Every net whose pins changed loses its wires; the incremental session routes
# them again together with the new nets.
global_connect
foreach name [array names new_net] { lappend touched $new_net($name) }
set rerouted 0
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "clip eco: [llength [lsort -unique $touched]] nets touched, $rerouted of them had wires"
global_route -end_incremental -congestion_report_file $out/congestion.rpt -verbose

set handle [open $out/touched_nets.txt w]
foreach net [lsort -unique $touched] { puts $handle [$net getName] }
close $handle
set handle [open $out/new_cells.txt w]
foreach inst $new_insts { puts $handle "[$inst getName] [[$inst getMaster] getName]" }
close $handle

write_db $out/1_place.odb
