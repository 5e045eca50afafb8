# REPAIR OF THE NEW LOGIC ON EXTRACTED WIRES
# Every start cell but the fillers is held with dont_touch and locked in
# place, so the layout tool's loop of repair, routing and extraction neither
# sizes nor moves a start cell. It still buffers release nets: on the
# release 1.2 layout six new buffers sit on release nets without a new load,
# with 35 release pins behind them. dont_touch alone still lets its
# legalizer shift a start cell. A round that loses is taken back by the loop
# itself.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] || [is_filler [$inst getMaster]]} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
repair_routed_timing -rounds $::env(CLIP_REPAIR_ROUNDS) -setup_margin $::env(CLIP_SETUP_MARGIN) \
    -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES) {*}$::env(PNR_EXTRACT_ARGS)] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top \
                     -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
foreach item $held {
    lassign $item inst status
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
}
