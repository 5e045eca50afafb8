# POWER TRIAL 3: HOLD BUFFERS LEFT WITHOUT A PURPOSE
# The flow's hold buffers were sized to 5 ps of hold at FF before the leakage
# ECO swapped 55,000 cells to slower flavours, which lengthened most short
# paths. The trial takes out, in rounds, every hold buffer whose hold slack at
# FF is at least CLIP_POWER_HOLD_NEED ps, at most one buffer on each chain of
# buffers a round, on the timer's own netlist (remove_buffers). It starts
# from trial 1's result, so that the two savings add up.
#
# The removed buffers' nets are merged in the timer, and the wires that a
# reroute would give the merged nets are not in the extraction, so the
# result's timing and power are estimates: the loads that moved see no wire.
source eco/clip/power_session.tcl
set need $::env(CLIP_POWER_HOLD_NEED)

set removed {}
for {set round 1} {$round <= 8} {incr round} {
    set rows {}
    foreach cell [get_cells -quiet hold*] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set slack [get_property $output slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack < $need} continue
        lappend rows [list [get_full_name $cell] $slack]
    }
    set rows [lsort -real -decreasing -index 1 $rows]
    array unset blocked
    set pick {}
    foreach row $rows {
        set name [lindex $row 0]
        if {[info exists blocked($name)]} continue
        lappend pick $name
        set inst [$block findInst $name]
        foreach term {A Y} {
            foreach iterm [[[$inst findITerm $term] getNet] getITerms] { set blocked([[$iterm getInst] getName]) 1 }
        }
    }
    if {![llength $pick]} break
    remove_buffers {*}$pick
    lappend removed {*}$pick
    puts [format "clip power: round %d, %d hold buffers with at least %s ps, %d taken out, %d in all, setup slow %.2f ps, hold fast %.2f ps" \
              $round [llength $rows] $need [llength $pick] [llength $removed] [worst max slow] [worst min fast]]
}
set file [open $out/removed.txt w]
foreach name $removed { puts $file $name }
close $file
save_trial
