set out $::env(CLIP_ECO_DIR)

# LIBRARIES OF BOTH CORNERS, ALL THREE FLAVOURS
define_corners slow fast
foreach lib $::env(CLIP_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(CLIP_LIB_FAST) { read_liberty -corner fast $lib }
foreach lib $::env(LIB_MACRO) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $out/1_place.odb
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(RC_SETUP)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
source eco/clip/sites.tcl

set start {}
set handle [open $out/start_cells.txt]
while {[gets $handle line] >= 0} { dict set start $line 1 }
close $handle
proc new_cells {} {
    set names {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start $name] && ![is_filler [$inst getMaster]]} { lappend names $name }
    }
    return $names
}

# DETAILED ROUTE
# Wires of untouched nets are loaded as they are; the router may move them
# aside on M1 to M7 to reach the new pins.
set began [clock seconds]
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/route_drc.rpt -verbose 1 {*}$::env(PNR_ROUTE_ARGS)
puts "clip eco: detailed route took [expr {[clock seconds] - $began}] s"

# FILL
filler_placement -prefix clip_fill_ $::env(CLIP_FILL_CELLS)
global_connect
check_placement

# EXTRACTED WIRES
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(PNR_EXTRACT_ARGS)
    write_spef $::env(CLIP_ECO_DIR)/$name.spef
    read_spef -corner slow $::env(CLIP_ECO_DIR)/$name.spef
    read_spef -corner fast $::env(CLIP_ECO_DIR)/$name.spef
}
proc worst {delay scene} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc cell_slack {name} {
    set worst {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
extract route
puts [format "clip eco: routed, setup slow %.2f ps, hold fast %.2f ps" [worst max slow] [worst min fast]]

# FLAVOURS
# A new cell drops from SLVT to LVT where its worst path has more than the
# SLVT bar of slack, and from LVT to RVT above the LVT bar, as the leakage
# ECO's first round does. A twin must have the same size and pin shapes, so
# that no wire moves. A drop that takes a path under the target goes back.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [lsort $boxes]]
    }
    return [lsort $shapes]
}
proc twin {name flavour} {
    set master [[$::block findInst $name] getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} { return "" }
    set other [$::db findMaster $stem$flavour]
    if {$other eq "NULL" || [get_lib_cells -quiet */$stem$flavour] eq ""} { return "" }
    if {[$other getWidth] != [$master getWidth] || [pin_shapes $other] ne [pin_shapes $master]} { return "" }
    return $stem$flavour
}
proc flavour {name} {
    regexp {_ASAP7_75t_(R|L|SL)$} [[[$::block findInst $name] getMaster] getName] -> flavour
    return $flavour
}
proc shares {} {
    set shares {R 0 L 0 SL 0}
    foreach name [new_cells] { dict incr shares [flavour $name] }
    return $shares
}

set target $::env(CLIP_SETUP_TARGET)
foreach {from to bar} [list SL L $::env(CLIP_BAR_SLVT) L R $::env(CLIP_BAR_LVT)] {
    set changed {}
    foreach name [new_cells] {
        if {[flavour $name] ne $from} continue
        set slack [cell_slack $name]
        if {$slack ne "" && $slack <= $bar} continue
        set master [twin $name $to]
        if {$master eq ""} continue
        lappend changed [list $name [[[$block findInst $name] getMaster] getName]]
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    set back 0
    foreach item $changed {
        lassign $item name master
        set slack [cell_slack $name]
        if {$slack ne "" && $slack < $target} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
            incr back
        }
    }
    puts "clip eco: [llength $changed] new cells from $from to $to above $bar ps, $back of them back"
}
puts "clip eco: new cells by flavour: [shares]"

# REPAIR
# Setup and hold of the new logic are mended on extracted wires, with every
# start cell held as it is. Its buffers are new cells too. The flow's list of
# unused cells holds here as in every repair of the flow.
set_dont_use $::env(PNR_DONT_USE)
source $::env(PNR_CLIP_REPAIR_SCRIPT)
extract final
puts "clip eco: [llength [new_cells]] new cells after repair, by flavour: [shares]"

# HOLD ON THE NEW NETS
set misses 0
foreach name [new_cells] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $::env(HOLD_MARGIN)} {
            puts "clip eco: hold [format %.2f $slack] ps at [get_full_name $pin]"
            incr misses
        }
    }
}
puts [format "clip eco: repaired, setup slow %.2f ps, hold fast %.2f ps, %d new pins under the hold margin" \
          [worst max slow] [worst min fast] $misses]

# SAVE
set handle [open $out/route_cells.tsv w]
puts $handle "instance\tmaster"
foreach name [new_cells] { puts $handle "$name\t[[[$block findInst $name] getMaster] getName]" }
close $handle
write_db $::env(CLIP_ROUTED).odb
write_def $::env(CLIP_ROUTED).def
write_verilog $::env(CLIP_ROUTED).v
