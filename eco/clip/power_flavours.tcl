# POWER TRIAL 1: THRESHOLD FLAVOURS OF THE LOGIC
# Lowers the threshold flavour of logic cells (SLVT to LVT, LVT to RVT) for
# their twins of the same outline and pins, so that no wire moves, as long as
# setup at SS keeps the target. A higher flavour draws less internal power and
# loads its inputs less, so each swap lowers the workload power at TT a
# little. The clock network is held, since the CLIP ECO keeps the tree.
#
# Cells are tried in order of their setup slack, largest first, in chunks. A
# chunk whose swaps break the setup target is taken back and split in two,
# down to single cells, which then stay as they are. Only cells with more
# slack than the target and a margin are tried. A slower cell only delays the
# data, so hold is checked once, at the end.
source eco/clip/power_session.tcl
set target $::env(CLIP_POWER_TARGET)
set margin $::env(CLIP_POWER_MARGIN)
set chunk $::env(CLIP_POWER_CHUNK)

proc cell_slack {name} {
    set worst {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

array set original {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[info exists held($name)] || [$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} continue
    set original($name) [$master getName]
}
puts "clip power: [array size original] cells above RVT outside the clock network"

set queries 0
proc meets {} {
    global target queries
    incr queries
    set setup [worst max slow]
    if {$setup ne "" && $setup < $target} { return 0 }
    return 1
}

# One step down: a list of {name from to}.
proc try_swaps {steps} {
    foreach step $steps { lassign $step name from to; set_master $name $to }
    if {[meets]} { return [llength $steps] }
    foreach step $steps { lassign $step name from to; set_master $name $from }
    if {[llength $steps] == 1} { return 0 }
    set half [expr {[llength $steps] / 2}]
    set kept [try_swaps [lrange $steps 0 $half-1]]
    incr kept [try_swaps [lrange $steps $half end]]
    return $kept
}

set swapped 0
foreach {from to} {SL L L R} {
    set rows {}
    foreach name [array names original] {
        set master_name [[master_of $name] getName]
        if {![regexp "_ASAP7_75t_${from}\$" $master_name]} continue
        set other [twin_of $master_name $to]
        if {$other eq ""} continue
        set slack [cell_slack $name]
        # a cell on no timed path is left as it is
        if {$slack eq "" || $slack < $target + $margin} continue
        lappend rows [list $name $master_name $other $slack]
    }
    set rows [lsort -real -decreasing -index 3 $rows]
    set kept 0
    for {set i 0} {$i < [llength $rows]} {incr i $chunk} {
        set steps [lmap row [lrange $rows $i [expr {$i + $chunk - 1}]] { lrange $row 0 2 }]
        incr kept [try_swaps $steps]
    }
    incr swapped $kept
    puts [format "clip power: %s to %s, %d tried, %d kept, setup slow %.2f ps, hold fast %.2f ps, %d timing queries" \
              $from $to [llength $rows] $kept [worst max slow] [worst min fast] $queries]
}

# RESULT
set rows {}
foreach name [lsort [array names original]] {
    set now [[master_of $name] getName]
    if {$now ne $original($name)} { lappend rows "$name\t$original($name)\t$now" }
}
set file [open $out/swaps.tsv w]
puts $file "instance\tfrom\tto"
foreach row $rows { puts $file $row }
close $file
puts "clip power: [llength $rows] cells swapped"
save_trial
