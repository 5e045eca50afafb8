# LEAKAGE ECO
# Threshold swaps on the released routed database. The bars are the slack, in
# ps, above which a cell's worst path lets it drop one flavour in a round: SLVT
# to LVT first, where the leakage is, then LVT to RVT. The target is the setup
# slack at SS that every path keeps, in the ECO's own timing.
ECO_DIR           := build/leakage
ECO_START         := $(FLOW_DIR)/10_final.odb
ECO_START_DEF     := $(FLOW_DIR)/10_final.def
ECO_SETUP_TARGET  := 20
ECO_BARS_SLVT     := 100 60 45
ECO_BARS_LVT      := 150 80 60
ECO_LIB_SLOW      := $(call corner_libs,RVT,SS) $(LIB_SLOW)
ECO_LIB_FAST      := $(call corner_libs,RVT,FF) $(LIB_FAST)
