set out $::env(FLOW_DIR)
read_db $out/9_route.odb
source flow/corners.tcl
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(RC_SETUP)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ROUNDS ON EXTRACTED WIRES
# Each round extracts, repairs setup, hold and limits, then routes the
# touched nets again. The fillers come out first to leave room for hold
# cells, and go back in after the shift pass.
remove_fillers
source $::env(PNR_ECO_SCRIPT)

# SAVE
write_db $out/10_eco.odb
