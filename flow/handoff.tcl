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
} else {
    # ONE CORNER
    # The session holds the libraries of one corner only. With both loaded,
    # the fast view would carry the slow corner's clock-to-output.
    set corner $::env(HANDOFF_CORNER)
    foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
    source flow/constraints.tcl
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_SDC)
    if {[llength $::flow_sdc_faults] > 0} {
        error "the view constraints match nothing in [llength $::flow_sdc_faults] places"
    }

    # PARASITICS
    # The kit's extraction rules hold a single model, so the maximum-RC file
    # of the SS session and the minimum-RC file of the FF session are the
    # same extraction. Each session still writes and reads its own.
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(PNR_EXTRACT_ARGS)
    write_spef $out/${top}_$corner.spef
    read_spef $out/${top}_$corner.spef

    # TIMING ON EXTRACTED WIRES
    report_worst_slack -max
    report_worst_slack -min
    report_clock_min_period

    # TIMING VIEW
    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

    # LEAKAGE
    # write_timing_model gives the cell no leakage, so the block's total at
    # this corner, macros included, is added to the view in its unit (1 pW).
    set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
    puts [format "leakage %.4f mW" [expr {$leakage * 1e3}]]
    set view $out/${top}_$corner.lib
    set handle [open $view]
    set text [read $handle]
    close $handle
    if {![regexp {\n *leakage_power_unit *: *1pW *;} $text]} { error "$view has another leakage unit" }
    set opening "\n  cell \\(\"?$top\"?\\) \\x7b\n"
    if {![regexp -indices $opening $text found]} { error "$view has no cell $top" }
    set at [expr {[lindex $found 1] + 1}]
    set line [format "    cell_leakage_power : %.1f;\n" [expr {$leakage * 1e12}]]
    set handle [open $view w]
    puts -nonewline $handle [string range $text 0 [expr {$at - 1}]]$line[string range $text $at end]
    close $handle
}
