set out $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)
read_db $::env(HANDOFF_ODB)

if {$::env(HANDOFF_STEP) eq "layout"} {
    # ABSTRACT
    # Every layer in use is closed over the whole die, and the M8 and M9
    # blockages are then taken out again. Those layers hold only the supply
    # mesh, whose straps are the block's supply pins. With a blockage over the
    # whole die there, the top's grid drops its straps that would cross the
    # block.
    write_abstract_lef -bloat_occupied_layers $out/abstract.lef
    set handle [open $out/abstract.lef]
    set text [read $handle]
    close $handle
    set obstructions [string first "\n  OBS\n" $text]
    if {$obstructions < 0} { error "the abstract has no obstructions" }
    set pins [string range $text 0 $obstructions]
    set blockages [string range $text [expr {$obstructions + 1}] end]
    regsub -all {\n *LAYER M[89] ;(\n *RECT [^\n]*)*} $blockages {} blockages
    set handle [open $out/$top.lef w]
    puts -nonewline $handle $pins$blockages
    close $handle
    file delete $out/abstract.lef
} elseif {$::env(HANDOFF_STEP) eq "own"} {
    # VIEWS ON THE LAYOUT TOOL'S OWN EXTRACTION
    # The views as release 1.1 and earlier wrote them: the layout tool
    # extracts with its own extractor and writes the model from that. They
    # read up to 21 ps less setup than sign-off, and make check-handoff-bad
    # holds them as the check's bad input. One corner a session, with that
    # corner's libraries alone.
    set corner $::env(HANDOFF_CORNER)
    foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
    source flow/constraints.tcl
    source scripts/handoff_procs.tcl
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_SDC)
    if {[llength $::flow_sdc_faults] > 0} {
        error "the view constraints match nothing in [llength $::flow_sdc_faults] places"
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(PNR_EXTRACT_ARGS)
    write_spef $out/${top}_$corner.spef
    read_spef $out/${top}_$corner.spef
    write_figures $out/${top}_$corner.tsv
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
} else {
    error "HANDOFF_STEP is $::env(HANDOFF_STEP), not layout or own"
}
