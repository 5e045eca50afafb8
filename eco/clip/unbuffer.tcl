set out $::env(CLIP_ECO_DIR)
set result $::env(CLIP_UNBUFFER_DIR)

# LIBRARIES OF BOTH CORNERS, ALL THREE FLAVOURS
define_corners slow fast
foreach lib $::env(CLIP_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(CLIP_LIB_FAST) { read_liberty -corner fast $lib }
foreach lib $::env(LIB_MACRO) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(CLIP_ROUTED).odb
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
set repair {}
set handle [open $out/route_cells.tsv]
gets $handle
while {[gets $handle line] >= 0} { dict set repair [lindex [split $line \t] 0] 1 }
close $handle

# DECISIONS
# Each row to be taken out must follow from its own figures, and name a
# setup buffer of the repair whose driver and loads are all start cells.
proc start_cell {inst} { dict exists $::start [$inst getName] }
set remove {}
set handle [open $::env(CLIP_BUFFERS_DECISIONS)]
set header [gets $handle]
if {$header ne "buffer\tdecision\tbeside_with\tbeside_without\tthrough_with\tthrough_without\thold_without\treason"} {
    error "$::env(CLIP_BUFFERS_DECISIONS) has another header: $header"
}
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name decision beside_with beside_without through_with through_without hold_without reason
    if {$decision ni {keep remove}} { error "$name: no decision in '$line'" }
    if {$decision ne "remove"} continue
    # none: the buffer took every load of its input net, so no path is beside it
    set least_with [expr {$beside_with eq "none" ? $through_with : min($beside_with, $through_with)}]
    set least_without [expr {$beside_without eq "none" ? $through_without : min($beside_without, $through_without)}]
    if {[string match "repaired*" $reason] || $least_with >= $least_without || $hold_without < $::env(HOLD_MARGIN)} {
        error "$name is marked for removal, but its figures keep it: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^rebuffer\d+$} $name] || ![dict exists $repair $name]} {
        error "$name is not a setup buffer of the repair in the layout"
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        error "$name is not a connected buffer"
    }
    foreach iterm [concat [[$input getNet] getITerms] [[$output getNet] getITerms]] {
        if {[$iterm getInst] ne $inst && ![start_cell [$iterm getInst]]} {
            error "$name does not sit on a release net: [[$iterm getInst] getName] is a new cell"
        }
    }
    lappend remove $name
}
close $handle
puts "clip eco: [llength $remove] repair buffers to take out: [join $remove {, }]"

# REMOVAL
# The loads go back on the buffer's input net, whose wires are routed again
# from new guides. The output net goes with the buffer.
if {[llength $remove]} {
    global_route -start_incremental
    set touched {}
    foreach name $remove {
        set inst [$block findInst $name]
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $in_net
        }
        odb::dbInst_destroy $inst
        if {[$out_net getWire] ne "NULL"} { odb::dbWire_destroy [$out_net getWire] }
        odb::dbNet_destroy $out_net
        if {[$in_net getWire] ne "NULL"} { odb::dbWire_destroy [$in_net getWire] }
        lappend touched [$in_net getName]
        puts "clip eco: took out $name, [llength $loads] loads back on [$in_net getName]"
    }
    global_route -end_incremental

    set began [clock seconds]
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $result/unbuffer_drc.rpt -verbose 1 {*}$::env(PNR_ROUTE_ARGS)
    puts "clip eco: detailed route took [expr {[clock seconds] - $began}] s"
    foreach name $touched {
        if {[[$block findNet $name] getWire] eq "NULL"} { error "$name has no wires after routing" }
    }

    # The gaps take fillers of their own prefix, since the names of earlier
    # fill would repeat.
    filler_placement -prefix clip_gap_ $::env(CLIP_FILL_CELLS)
    global_connect
    check_placement
}

# TIMING ON THE ROUTER'S EXTRACTION
proc worst {delay scene} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(PNR_EXTRACT_ARGS)
write_spef $result/unbuffer.spef
read_spef -corner slow $result/unbuffer.spef
read_spef -corner fast $result/unbuffer.spef
puts [format "clip eco: after the removal, setup slow %.2f ps, hold fast %.2f ps" [worst max slow] [worst min fast]]

# SAVE
set handle [open $result/unbuffered.txt w]
foreach name $remove { puts $handle $name }
close $handle
set handle [open $result/new_cells.tsv w]
puts $handle "instance\tmaster"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] || [is_filler [$inst getMaster]]} continue
    puts $handle "$name\t[[$inst getMaster] getName]"
}
close $handle
write_db $::env(CLIP_FINAL).odb
write_def $::env(CLIP_FINAL).def
write_verilog $::env(CLIP_FINAL).v
