# ROUNDS ON EXTRACTED WIRES
# The layout tool's own loop extracts, repairs setup, hold and limits, routes
# the touched nets again and keeps a round only if it gains.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top \
                     -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
