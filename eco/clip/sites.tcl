# FREE SITES
# Sites under fillers count as free. Every other cell, macro and blockage
# holds its sites. Rows are cut by the macros, so a row index (its height
# above the lowest row) can hold several segments.
proc is_filler {master} {
    foreach pattern $::env(CLIP_FILL_CELLS) { if {[string match $pattern [$master getName]]} { return 1 } }
    return 0
}

proc site_map {block} {
    set ::row_bottom ""
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$::row_bottom eq "" || $y < $::row_bottom} { set ::row_bottom $y }
        set ::row_height [[$row getSite] getHeight]
    }
    array unset ::segments
    array unset ::taken
    array unset ::fillers
    set ::row_count 0
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set index [expr {($y - $::row_bottom) / $::row_height}]
        set step [[$row getSite] getWidth]
        lappend ::segments($index) [list $row $x [expr {$x + $step * [$row getSiteCount]}] $step]
        set ::row_count [expr {max($::row_count, $index + 1)}]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        if {[is_filler [$inst getMaster]]} {
            lappend ::fillers([expr {([$box yMin] - $::row_bottom) / $::row_height}]) [list [$box xMin] [$box xMax] $inst]
        } else {
            hold_sites $box
        }
    }
    foreach obstruction [$block getBlockages] { hold_sites [$obstruction getBBox] }
}

proc hold_sites {box} {
    set first [expr {max(0, ([$box yMin] - $::row_bottom) / $::row_height)}]
    set last [expr {([$box yMax] - $::row_bottom - 1) / $::row_height}]
    for {set index $first} {$index <= $last && $index < $::row_count} {incr index} {
        lappend ::taken($index) [list [$box xMin] [$box xMax]]
    }
}

# The nearest gap of filler-only sites in one row to x.
proc find_site {index x width} {
    if {![info exists ::segments($index)]} { return {} }
    set spans {}
    if {[info exists ::taken($index)]} { set spans [lsort -integer -index 0 $::taken($index)] }
    set best {}
    foreach segment $::segments($index) {
        lassign $segment row left right step
        set edge $left
        foreach span [concat $spans [list [list $right $right]]] {
            lassign $span from to
            if {$to <= $left} continue
            set from [expr {min($from, $right)}]
            if {$from - $edge >= $width} {
                set place [expr {min(max($x - $width / 2, $edge), $from - $width)}]
                set place [expr {$left + (($place - $left + $step - 1) / $step) * $step}]
                if {$place + $width <= $from} {
                    set cost [expr {abs($place + $width / 2 - $x)}]
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $place $row] }
                }
            }
            set edge [expr {max($edge, $to)}]
            if {$edge >= $right} break
        }
    }
    return $best
}

# A new cell takes the free sites nearest to its aim; a row further away
# costs its distance like a step along the row. The fillers there go.
proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set home [expr {max(0, min($::row_count - 1, ($y - $::row_bottom) / $::row_height))}]
    set best {}
    for {set reach 0} {$reach < 40} {incr reach} {
        foreach index [lsort -unique [list [expr {$home - $reach}] [expr {$home + $reach}]]] {
            if {$index < 0 || $index >= $::row_count} continue
            set found [find_site $index $x $width]
            if {$found eq ""} continue
            set cost [expr {[lindex $found 0] + abs($index - $home) * $::row_height}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index {*}[lrange $found 1 2]] }
        }
        if {$best ne "" && [lindex $best 0] < ($reach + 1) * $::row_height} break
    }
    if {$best eq ""} { error "clip eco: no free sites near [$inst getName]" }
    lassign $best cost index place row
    set bottom [expr {$::row_bottom + $index * $::row_height}]
    set right [expr {$place + $width}]
    set kept {}
    set removed 0
    if {[info exists ::fillers($index)]} {
        foreach entry $::fillers($index) {
            lassign $entry from to other
            if {$to <= $place || $from >= $right} {
                lappend kept $entry
                continue
            }
            odb::dbInst_destroy $other
            incr removed
        }
    }
    set ::fillers($index) $kept
    $inst setOrient [$row getOrient]
    $inst setLocation $place $bottom
    $inst setPlacementStatus PLACED
    lappend ::taken($index) [list $place $right]
    return $removed
}

# Start cells are locked while the new ones are made legal, then take their
# own status again.
proc legalize {block new_names} {
    set status {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name value} $status { [$block findInst $name] setPlacementStatus $value }
}
