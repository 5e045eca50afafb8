# EXTRACTION OF A ROUTED LAYOUT AS SIGN-OFF EXTRACTS IT
# Reads the layout's DEF with the kit's LEFs and extracts its wires with the
# kit's rules, the kit's layer and via resistances (setRC.tcl) and the rules'
# one process corner: the SPEF body equals sign-off's. EXTRACT_DEF names the
# layout and EXTRACT_SPEF the file. A Liberty file is read only to give
# setRC.tcl its units.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] { read_lef $lef }
read_def $::env(EXTRACT_DEF)
read_liberty $::env(LIB_DRIVER_SLOW)
source $::env(RC_SETUP)
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
