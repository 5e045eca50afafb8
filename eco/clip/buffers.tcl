set out $::env(CLIP_ECO_DIR)
set layout $::env(CLIP_BUFFERS_LAYOUT)
set names $::env(CLIP_BUFFERS)
set margin $::env(CLIP_SETUP_MARGIN)
set target $::env(CLIP_SETUP_TARGET)
set report [open $::env(CLIP_BUFFERS_REPORT) w]

proc say {line} {
    puts $::report $line
    puts $line
}
proc figure {value} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        error "a figure could not be computed: '$value'"
    }
    return [format %.2f $value]
}
proc plain {name} { string trim [string map {\\ {}} $name] }

# SETUP REPAIR IN THE LOG
# Each setup pass prints a table whose rows count the buffers inserted so far.
# The setup moves name their buffers rebuffer and the hold repair hold, with
# one counter, so the rows' buffers take the rebuffer names in order.
set handle [open $out/logs/3_route.log]
set lines [split [read $handle] \n]
close $handle
set passes {}
set rows {}
set found {}
set inserted 0
set hold_inserted 0
foreach line $lines {
    if {[regexp {Found (\d+) endpoints with setup violations} $line -> count]} {
        set found $count
        set rows {}
    } elseif {[regexp {^\s*(\d+[a-z?]*|final)\s*\|(.*)$} $line -> label fields]} {
        set fields [lmap field [split $fields |] { string trim $field }]
        if {[llength $fields] != 10} continue
        lappend rows [list $label {*}$fields]
        if {$label eq "final"} {
            lappend passes [list $found $rows]
            set rows {}
        }
    } elseif {[regexp {Inserted (\d+) buffers\.} $line -> count]} {
        incr inserted $count
    } elseif {[regexp {Inserted (\d+) hold buffers\.} $line -> count]} {
        incr hold_inserted $count
    }
}
if {![llength $passes]} { error "no setup repair table in $out/logs/3_route.log" }

set new {}
set handle [open $::env(CLIP_BUFFERS_CELLS)]
gets $handle
while {[gets $handle line] >= 0} { dict set new [lindex [split $line \t] 0] 1 }
close $handle
set setup_buffers [lsort -dictionary [lsearch -all -inline -regexp [dict keys $new] {^rebuffer\d+$}]]
set hold_buffers [lsearch -all -inline -regexp [dict keys $new] {^hold\d+$}]
if {[llength $setup_buffers] != $inserted || [llength $hold_buffers] != $hold_inserted} {
    error "the log inserts $inserted setup and $hold_inserted hold buffers,\
           the layout has [llength $setup_buffers] and [llength $hold_buffers]"
}

set origin {}
set next 0
set pass 0
foreach item $passes {
    incr pass
    lassign $item found rows
    set before {}
    set previous 0
    foreach row $rows {
        set count [lindex $row 3]
        for {} {$previous < $count} {incr previous} {
            dict set origin [lindex $setup_buffers $next] [list $pass $found [lindex $row 0] $before $row]
            incr next
        }
        set before $row
    }
}
if {$next != $inserted} { error "the table rows insert $next buffers, the log $inserted" }

say "repair log: [llength $passes] setup passes, $inserted buffers ([join $setup_buffers {, }]), $hold_inserted hold buffers"
set pass 0
foreach item $passes {
    incr pass
    lassign $item found rows
    set first [lindex $rows 0]
    set last [lindex $rows end-1]
    say [format "repair log: setup pass %d found %s endpoints, wns %s -> %s ps, %s -> %s endpoints under the margin, %s buffers" \
             $pass $found [lindex $first 7] [lindex $last 7] [lindex $first 9] [lindex $last 9] [lindex $last 3]]
}
say "setup target $target ps on sign-off's extraction, repair margin $margin ps on the router's"
say ""

# LAYOUT AND CONSTRAINTS
define_corners slow fast
foreach lib $::env(CLIP_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(CLIP_LIB_FAST) { read_liberty -corner fast $lib }
foreach lib $::env(LIB_MACRO) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] { read_lef $lef }
read_def $layout.def
set block [ord::get_db_block]

# Without names, every setup buffer whose driver and loads are all start
# cells is timed: those sit on a release net and carry no new load.
proc start_cell {iterm} { expr {![dict exists $::new [[$iterm getInst] getName]]} }
if {![llength $names]} {
    foreach name $setup_buffers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "$name is not in the layout" }
        set release 1
        foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
            if {[$iterm getInst] ne $inst && ![start_cell $iterm]} { set release 0 }
        }
        if {$release} { lappend names $name }
    }
    say "setup buffers on release nets: [llength $names] of [llength $setup_buffers]"
    say ""
}
foreach name $names {
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} { error "$name is not a plain instance name" }
    if {[$block findInst $name] eq "NULL"} { error "$name is not in the layout" }
    if {![dict exists $origin $name]} { error "$name is not a buffer of the setup repair" }
}

# The flow's read_constraints is not used: openroad runs its captured read_sdc
# inside the capture's own scope, where the file name is not set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {![llength [all_clocks]]} { error "$::env(SDC_FUNC) defines no clock" }
read_spef -corner slow $::env(CLIP_BUFFERS_SPEF)
read_spef -corner fast $::env(CLIP_BUFFERS_SPEF)
set slow [sta::find_scene slow]

set handle [open $layout.v]
set verilog [read $handle]
close $handle

# HELPERS
proc pin {iterm} {
    set pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pins] != 1} { error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return $pins
}
proc name {object} { get_full_name $object }

# The timer frees its paths at the next search, so only the slack and the
# pins of the worst path are kept.
proc worst {delay scene args} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_property $path startpoint] [get_property $path endpoint] \
                           [lmap point [get_property $path points] { get_property $point pin }]]
        }
    }
    return $worst
}
proc passage {path pins} {
    lassign $path slack start end points
    foreach at $points {
        foreach candidate $pins {
            if {[name $at] eq [name $candidate]} { return [list $start $end $candidate] }
        }
    }
    error "the path to [name $end] passes none of the pins"
}
proc slack_of {delay scene driver passage} {
    lassign $passage start end via
    set throughs [list -through $driver -through $via]
    if {[name $start] ne [name $driver]} { set throughs [list -through $start {*}$throughs] }
    set path [worst $delay $scene {*}$throughs -to $end]
    if {$path eq ""} { error "no $delay path from [name $start] through [name $via] to [name $end]" }
    return [figure [lindex $path 0]]
}
# The path beside a buffer, or none where the buffer took every load.
proc beside_slack {lone driver beside} {
    if {$lone} { return none }
    return [slack_of max slow $driver $beside]
}
proc describe {passage} {
    lassign $passage start end via
    return "[name $start] -> [name $via] -> [name $end]"
}
proc wire_cap {net} {
    figure [sta::capacitance_sta_ui [[get_nets $net] wire_capacitance $::slow max]]
}

# Worst pin of the net against its slew and capacitance limits, as value,
# limit and slack. Neither the kit's Liberty nor the SDC sets a fanout limit,
# so fanout is the count of loads.
proc limits {net} {
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -net [get_nets $net]]
    set result {}
    foreach check {slew capacitance} {
        set at [string first "max $check\n" $text]
        if {$at < 0 || ![regexp {\n\S+\s+(\S+)\s+(\S+)\s+(\S+) \((?:MET|VIOLATED)\)} \
                            [string range $text $at end] -> limit value slack]} {
            error "no max $check figure for $net"
        }
        lappend result [list [figure $value] [figure $limit] [figure $slack]]
    }
    if {[string first "max fanout\n" $text] >= 0} { error "a fanout limit is set on $net, which this report does not read" }
    lappend result [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    return $result
}
proc show_limits {limits} {
    lassign $limits slew capacitance fanout
    format "slew %s of %s ps, capacitance %s of %s fF, fanout %d" \
        [lindex $slew 0] [lindex $slew 1] [lindex $capacitance 0] [lindex $capacitance 1] $fanout
}

# Reconnecting a pin drops the net's extracted parasitics.
proc lump {net cap} {
    set net [$::block findNet $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
            break
        }
    }
    set_load $cap [get_nets [$net getName]]
}
proc move {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# BUFFERS ON SIGN-OFF'S EXTRACTION
foreach name $names {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} { error "$name is not a buffer" }
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} { error "$name is not connected" }
    set master [[$inst getMaster] getName]
    set in [$in_net getName]
    set out [$out_net getName]

    set at [string first " $name (" $verilog]
    if {$at < 0 || ![regexp "(\\S+)\\s+$name\\s*\\(\\s*\\.A\\((\[^)\]*)\\),\\s*\\.Y\\((\[^)\]*)\\)\\);" \
                         [string range $verilog [expr {$at - 100}] [expr {$at + 300}]] -> verilog_master verilog_in verilog_out]
        || $verilog_master ne $master || [plain $verilog_in] ne [plain $in] || [plain $verilog_out] ne [plain $out]} {
        error "$name differs between the DEF and the Verilog"
    }

    set drivers {}
    set others {}
    foreach iterm [$in_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend others $iterm }
    }
    if {[llength $drivers] != 1} { error "$in has no single driving pin" }
    # A buffer that took every load of its input net has no path beside it.
    set lone [expr {![llength $others]}]
    set loads {}
    set release {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lappend loads $iterm
        if {![dict exists $new [[$iterm getInst] getName]]} { lappend release [name [pin $iterm]] }
    }
    set driver [pin [lindex $drivers 0]]
    set driver_new [dict exists $new [[[lindex $drivers 0] getInst] getName]]
    set other_pins [lmap iterm $others { pin $iterm }]
    set new_others {}
    foreach iterm $others {
        if {[dict exists $new [[$iterm getInst] getName]]} { lappend new_others [name [pin $iterm]] }
    }
    set load_pins [lmap iterm $loads { pin $iterm }]

    set beside [expr {$lone ? "" : [worst max slow -through $driver -through $other_pins]}]
    set through [worst max slow -through [pin $output]]
    set hold [worst min fast -through [pin $output]]
    if {(!$lone && $beside eq "") || $through eq "" || $hold eq ""} { error "no setup or hold path beside or through $name" }
    dict set result $name [dict create \
        master $master in $in out $out driver $driver driver_new $driver_new lone $lone \
        others [lmap pin $other_pins { name $pin }] new_others $new_others release $release \
        beside [expr {$lone ? "" : [passage $beside $other_pins]}] through [passage $through $load_pins] \
        hold [passage $hold $load_pins] \
        extracted [list [expr {$lone ? "none" : [figure [lindex $beside 0]]}] [figure [lindex $through 0]] [figure [lindex $hold 0]]] \
        limits_in [limits $in] limits_out [limits $out] in_cap [wire_cap $in] out_cap [wire_cap $out] \
        loads $loads input $input in_net $in_net out_net $out_net]
}

# WITH AND WITHOUT EACH BUFFER, PLACEMENT ESTIMATES
# One buffer at a time is taken out: its loads go back on its input net and
# the buffer is left unconnected. Only the two nets are estimated again after
# a change, since estimate_parasitics would time every net again.
source $::env(RC_SETUP)
estimate_parasitics -placement
proc estimate {args} {
    foreach net $args { est::estimate_parasitic_net [get_nets $net] }
}
foreach name $names {
    dict with result $name {
        set placed_with [list [beside_slack $lone $driver $beside] [slack_of max slow $driver $through]]

        move $loads $in_net
        $input disconnect
        estimate $in $out
        set placed_without [list [beside_slack $lone $driver $beside] [slack_of max slow $driver $through]]

        $input connect $in_net
        move $loads $out_net
        estimate $in $out
        if {[slack_of max slow $driver $through] != [lindex $placed_with 1]} { error "$name did not go back as it was" }
    }
    dict set result $name placed_with $placed_with
    dict set result $name placed_without $placed_without
}

# WITH AND WITHOUT EACH BUFFER, LUMPED WIRES
# A net whose pins change loses its extracted parasitics. Every net at a
# buffer therefore takes its extracted wire capacitance as a lumped load, and
# the input net takes that of both nets while the buffer is out. A net load
# set in the SDC also replaces an estimate, which is why this comes last.
read_spef -corner slow $::env(CLIP_BUFFERS_SPEF)
read_spef -corner fast $::env(CLIP_BUFFERS_SPEF)
foreach name $names {
    dict with result $name {
        set path [worst max slow -through $driver -through [lindex $through 2] -to [lindex $through 1]]
        if {[figure [lindex $path 0]] != [lindex $extracted 1]} { error "the extraction did not come back for $name" }
    }
}
foreach name $names {
    dict with result $name {
        lump $in $in_cap
        lump $out $out_cap
    }
}
foreach name $names {
    dict with result $name {
        set lumped_with [list \
            [beside_slack $lone $driver $beside] [slack_of max slow $driver $through] [slack_of min fast $driver $hold] \
            [limits $in]]

        move $loads $in_net
        $input disconnect
        set_load [expr {$in_cap + $out_cap}] [get_nets $in]
        set_load 0 [get_nets $out]
        set lumped_without [list \
            [beside_slack $lone $driver $beside] [slack_of max slow $driver $through] [slack_of min fast $driver $hold] \
            [limits $in]]

        $input connect $in_net
        move $loads $out_net
        set_load $in_cap [get_nets $in]
        set_load $out_cap [get_nets $out]
        if {[slack_of max slow $driver $through] != [lindex $lumped_with 1]} { error "$name did not go back as it was" }
    }
    dict set result $name lumped_with $lumped_with
    dict set result $name lumped_without $lumped_without
}

# VERDICT AND REPORT
# A path counts as repaired when the buffer raises it from under the target.
# The lumped figures decide, as they rest on sign-off's extraction; the
# repair's own margin applies to the router's, which reads about 10 ps worse.
# A buffer that repaired nothing is taken out when the worse of the two paths
# at it has less slack with it than without it, as long as hold and the
# limits stay met without it. One that only adds margin stays.
set decisions [open $::env(CLIP_BUFFERS_DECISIONS) w]
puts $decisions "buffer\tdecision\tbeside_with\tbeside_without\tthrough_with\tthrough_without\thold_without\treason"
foreach name $names {
    dict with result $name {}
    lassign [dict get $origin $name] pass found label before row
    lassign $extracted beside_now through_now hold_now
    lassign $lumped_with beside_with through_with hold_with limits_with
    lassign $lumped_without beside_without through_without hold_without limits_without
    lassign $placed_with beside_placed through_placed
    lassign $placed_without beside_placed_without through_placed_without
    set beside_gain [expr {$lone ? "none" : [figure [expr {$beside_with - $beside_without}]]}]
    set through_gain [figure [expr {$through_with - $through_without}]]

    say "$name ($master), setup pass $pass, row $label"
    say "  log before row $label: wns [lindex $before 7] ps, tns [lindex $before 8] ps, [lindex $before 9] endpoints under the margin, worst [plain [lindex $before 10]]"
    say "  log after row $label:  wns [lindex $row 7] ps, tns [lindex $row 8] ps, [lindex $row 9] endpoints under the margin, worst [plain [lindex $row 10]]"
    say "  input net $in, driver [name $driver] ([expr {$driver_new ? "new" : "release"}] cell)"
    say "  release pins behind it ([llength $release]): [join $release {, }]"
    say "  loads left on $in: [expr {$lone ? "none" : "[join $others {, }] ([llength $new_others] new)"}]"
    say "  wire capacitance on sign-off's extraction: $in $in_cap fF, $out $out_cap fF"
    if {$lone} {
        say "  setup beside it: none, the buffer took every load of $in"
    } else {
        say "  setup beside it: [describe $beside]"
        say "    extracted $beside_now, lumped with $beside_with, without $beside_without (gain $beside_gain),\
              placement with $beside_placed, without $beside_placed_without ps"
    }
    say "  setup through it: [describe $through]"
    say "    extracted $through_now, lumped with $through_with, without $through_without (gain $through_gain),\
          placement with $through_placed, without $through_placed_without ps"
    say "  hold through it: [describe $hold]"
    say "    extracted $hold_now, lumped with $hold_with, without $hold_without ps"
    say "  limits on $in as extracted: [show_limits $limits_in]; on $out: [show_limits $limits_out]"
    say "  limits on $in, lumped with: [show_limits $limits_with]; without: [show_limits $limits_without]"

    set verdict {}
    foreach check {slew capacitance} index {0 1} {
        if {[lindex $limits_without $index 2] < 0 && [lindex $limits_with $index 2] >= 0} {
            lappend verdict "repaired the max $check limit on $in"
        }
    }
    foreach passage [list $beside $through] with [list $beside_with $through_with] without [list $beside_without $through_without] {
        if {$passage eq ""} continue
        if {$without < $target && $with > $without} {
            lappend verdict "repaired [describe $passage], $without -> $with ps"
        }
    }
    set repaired [llength $verdict]
    if {!$repaired} {
        if {!$lone && $beside_with > $beside_without} {
            lappend verdict "repaired nothing under the target, [describe $beside] holds $beside_without ps without it, $beside_with ps with it"
        } else {
            lappend verdict "repaired nothing, no path or limit gains"
        }
    }
    if {$through_with < $through_without} {
        lappend verdict "costs [figure [expr {-$through_gain}]] ps on [describe $through], $through_without -> $through_with ps"
    }
    set least_with [expr {$lone ? $through_with : min($beside_with, $through_with)}]
    set least_without [expr {$lone ? $through_without : min($beside_without, $through_without)}]
    set limits_met [expr {[lindex $limits_without 0 2] >= 0 && [lindex $limits_without 1 2] >= 0}]
    if {$repaired} {
        set decision keep
        set reason "repaired a path or a limit"
    } elseif {$least_with >= $least_without} {
        set decision keep
        set reason "adds margin, the worse path at it has $least_with ps with it and $least_without ps without it"
    } elseif {$hold_without < $::env(HOLD_MARGIN) || !$limits_met} {
        set decision keep
        set reason "costs setup slack, but hold or a limit needs it"
    } else {
        set decision remove
        set reason "costs setup slack, the worse path at it has $least_with ps with it and $least_without ps without it"
    }
    lappend verdict "$decision: $reason"
    puts $decisions [join [list $name $decision $beside_with $beside_without $through_with $through_without $hold_without $reason] \t]
    dict set result $name verdict $verdict
    say "  verdict: [join $verdict {; }]"
    say ""
}
foreach name $names {
    say "clip buffer $name: [join [dict get $result $name verdict] {; }]"
}
close $report
close $decisions
