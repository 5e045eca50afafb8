# LEAKAGE ECO
# Starts from the released routed database, which make rebuilds from the
# unchanged flow, and writes its own database, DEF, netlist and GDS.
export ECO_DIR ECO_START ECO_START_DEF ECO_SETUP_TARGET ECO_BARS_SLVT ECO_BARS_LVT ECO_LIB_SLOW ECO_LIB_FAST

ECO_LOGS        := $(ECO_DIR)/logs
SETTINGS_LEAKAGE = $(ECO_SETUP_TARGET) $(ECO_BARS_SLVT) $(ECO_BARS_LVT) $(ECO_LIB_SLOW) $(ECO_LIB_FAST) $(LIB_MACRO)

.PHONY: eco-leakage eco-leakage-report
eco-leakage: $(ECO_DIR)/final.gds eco-leakage-report

# EXTRACTION OF THE RELEASED WIRES
# The swaps change no wire, so this one file serves every round and corner.
$(ECO_DIR)/extract.stamp: $(ECO_START_DEF) FORCE
	@mkdir -p $(ECO_LOGS)
	@$(STAMP) $@ $(ECO_START_DEF) flow/extract_kit.tcl -- $(RCX_RULES) $(RC_SETUP) $(LIB_DRIVER_SLOW)

$(ECO_DIR)/start.spef: $(ECO_DIR)/extract.stamp
	EXTRACT_DEF=$(ECO_START_DEF) EXTRACT_SPEF=$@ $(CPU_PIN) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract_kit.tcl \
	  > $(ECO_LOGS)/1_extract.log 2>&1 || (tail -20 $(ECO_LOGS)/1_extract.log; exit 1)

# SWAPS
$(ECO_DIR)/swap.stamp: $(ECO_START) $(ECO_DIR)/start.spef FORCE
	@$(STAMP) $@ $(ECO_START) $(ECO_DIR)/start.spef eco/leakage.tcl $(PNR_COMMON) -- $(SETTINGS_LEAKAGE)

$(ECO_DIR)/final.odb: $(ECO_DIR)/swap.stamp
	$(PNR_RUN) eco/leakage.tcl > $(ECO_LOGS)/2_swap.log 2>&1 || (tail -20 $(ECO_LOGS)/2_swap.log; exit 1)
	@grep '^ECO \(before\|after\)' $(ECO_LOGS)/2_swap.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

# GDS
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	$(CPU_PIN) $(PYTHON_EXE) flow/gds.py $(ECO_DIR)/final.def $@ > $(ECO_LOGS)/3_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/3_gds.log; exit 1)
	@tail -1 $(ECO_LOGS)/3_gds.log

# TIMING OF BOTH MODES
# Each mode in its own session, on the same extraction.
$(ECO_DIR)/reports/%.txt: $(ECO_DIR)/final.odb eco/report.tcl
	@mkdir -p $(@D)
	ECO_MODE=$* ECO_SDC=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) $(PNR_RUN) eco/report.tcl \
	  > $(ECO_LOGS)/4_report_$*.log 2>&1 || (tail -20 $(ECO_LOGS)/4_report_$*.log; exit 1)

eco-leakage-report: $(ECO_DIR)/reports/func.txt $(ECO_DIR)/reports/shift.txt
	@cat $^
