# POWER REPORT
# Leakage and total power of a routed layout at SS, TT and FF, by threshold
# flavour and cell class, from the final DEF, sign-off's parasitics and its
# workload activity. No flow stage or sign-off step is a prerequisite, so the
# report never reruns them. Ends on CHECK power-report PASS or FAIL.
POWER_DIR      ?= build/power
POWER_DEF      ?= $(FLOW_DIR)/10_final.def
POWER_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_CPUS     ?= 8-11
POWER_THREADS  ?= 1
POWER_TIMEOUT  ?= 1800

# Every flavour is loaded at each corner, so that an RVT cell left in the
# layout is priced too. The macros have typical views only.
POWER_LIBS_ss  := $(foreach vt,RVT LVT SLVT,$(call corner_libs,$(vt),SS)) $(LIB_MACRO)
POWER_LIBS_tt  := $(foreach vt,RVT LVT SLVT,$(call corner_libs,$(vt),TT)) $(LIB_MACRO)
POWER_LIBS_ff  := $(foreach vt,RVT LVT SLVT,$(call corner_libs,$(vt),FF)) $(LIB_MACRO)

# The three corners run side by side, one thread each.
POWER_REPORT    = taskset -c $(POWER_CPUS) python3 scripts/power_report.py --def $(1) --spef-dir $(2) --activity $(3) \
                  --out $(4) --sdc $(SDC_FUNC) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
                  --libs-ss $(POWER_LIBS_ss) --libs-tt $(POWER_LIBS_tt) --libs-ff $(POWER_LIBS_ff) \
                  --macros $(basename $(notdir $(MACRO_LEF))) --script scripts/power_report.tcl \
                  --timeout $(POWER_TIMEOUT) --threads $(POWER_THREADS)

.PHONY: power-report power-report-bad

power-report:
	@mkdir -p $(POWER_DIR)
	@$(call POWER_REPORT,$(POWER_DEF),$(POWER_SPEF_DIR),$(POWER_ACTIVITY),$(POWER_DIR))

# BAD INPUTS
# The report must fail on a parasitics folder that does not exist and on an
# activity file with every entry taken out, which still applies its array.
POWER_BAD      := $(POWER_DIR)/bad

power-report-bad:
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD)
	@grep -v '^set "::so::activity(' $(POWER_ACTIVITY) > $(POWER_BAD)/activity.tcl
	@failed=""; \
	if $(call POWER_REPORT,$(POWER_DEF),$(POWER_BAD)/parasitics,$(POWER_ACTIVITY),$(POWER_BAD)/spef) \
	  > $(POWER_BAD)/spef.log 2>&1; then failed="$$failed spef"; fi; \
	echo "missing parasitics: $$(grep '^CHECK' $(POWER_BAD)/spef.log)"; \
	grep -q '^CHECK power-report FAIL' $(POWER_BAD)/spef.log || failed="$$failed spef"; \
	if $(call POWER_REPORT,$(POWER_DEF),$(POWER_SPEF_DIR),$(POWER_BAD)/activity.tcl,$(POWER_BAD)/activity) \
	  > $(POWER_BAD)/activity.log 2>&1; then failed="$$failed activity"; fi; \
	echo "empty activity: $$(grep '^CHECK' $(POWER_BAD)/activity.log)"; \
	grep -q '^CHECK power-report FAIL' $(POWER_BAD)/activity.log || failed="$$failed activity"; \
	if [ -n "$$failed" ]; then echo "CHECK power-report-bad FAIL: the report passed or gave no verdict on:$$failed"; exit 1; fi; \
	echo "CHECK power-report-bad PASS: the report failed on the missing parasitics folder and on the empty activity file"
