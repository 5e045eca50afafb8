set out $::env(FLOW_DIR)
read_db $out/4_pins.odb
source flow/libraries.tcl
source flow/constraints.tcl
read_constraints $::env(SDC_FUNC)
source $::env(RC_SETUP)

# WIRES
# Clock wires are estimated on M5, whose resistance is far below the kit's
# default for clocks.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# FIRST PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scan_stitch.tcl

# PLACEMENT WITH THE CHAINS
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# LEGALIZE
# The design is legalized here, so that the checks and the early sign-off
# judge cells in their rows.
detailed_placement
check_placement
estimate_parasitics -placement

# SAVE
write_db $out/5_global.odb
write_def $out/5_global.def
write_verilog $out/5_global.v
report_wns
report_tns

# CHECKS
source flow/checks.tcl
