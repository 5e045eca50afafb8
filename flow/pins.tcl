set out $::env(FLOW_DIR)
read_db $out/3_pdn.odb
source $out/floorplan_plan.tcl

# PINS BY EDGE
# Each interface gets its own stretch of its edge, in bit order.
foreach group $::plan::pins {
    lassign $group name edge begin end members
    set_io_pin_constraint -pin_names $members -region $edge:$begin-$end
    set_io_pin_constraint -pin_names $members -group -order
}
place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) -corner_avoidance 4

# SAVE
write_db $out/4_pins.odb
