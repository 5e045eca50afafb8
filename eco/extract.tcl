# RELEASED LAYOUT
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] { read_lef $lef }
read_def $::env(ECO_START_DEF)

# EXTRACTION
# The kit's rules and via resistances, as the release was signed off with.
# A Liberty file is read only to give setRC.tcl its units.
# The swaps change no wire, so this one file serves every round and corner.
read_liberty $::env(LIB_DRIVER_SLOW)
source $::env(RC_SETUP)
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/start.spef
