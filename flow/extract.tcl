# EXTRACTION FOR BOTH CORNERS
# The extractor annotates one corner only, so its result goes through a SPEF
# into each corner. Without this, the fast corner is timed on bare wires.
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(PNR_EXTRACT_ARGS)
write_spef $::env(FLOW_DIR)/extracted.spef
read_spef -corner slow $::env(FLOW_DIR)/extracted.spef
read_spef -corner fast $::env(FLOW_DIR)/extracted.spef
