# HAND-OFF VIEWS
# The views are written from the final routed database as it stands in
# FLOW_DIR. No flow stage is a prerequisite, so that building them never
# reruns the flow: run make eco gds first.
HANDOFF_DIR     ?= build/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_THREADS := 4
HANDOFF_CPUS    ?= 3-6
HANDOFF_SDC     := $(HANDOFF_DIR)/views.sdc
HANDOFF_BASE    := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_VIEWS   := $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE)_ss.lib $(HANDOFF_BASE)_ff.lib \
                   $(HANDOFF_BASE).v $(HANDOFF_BASE).spef $(HANDOFF_BASE).sdc
HANDOFF_RUN      = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_SDC) $(PNR_RUN) flow/handoff.tcl

$(HANDOFF_DIR)/%: FLOW_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/%: FLOW_CPUS = $(HANDOFF_CPUS)

.PHONY: handoff check-handoff check-handoff-bad
handoff: $(HANDOFF_VIEWS)

# COPIES
# Taken again only when the content differs.
$(HANDOFF_BASE).gds: FORCE
	@mkdir -p $(@D)
	@cmp -s $(FLOW_DIR)/final.gds $@ || cp $(FLOW_DIR)/final.gds $@

$(HANDOFF_BASE).v: FORCE
	@mkdir -p $(@D)
	@cmp -s $(FLOW_DIR)/10_final.v $@ || cp $(FLOW_DIR)/10_final.v $@

$(HANDOFF_BASE).sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS OF THE TIMING VIEWS
# The func drivers are RVT buffers, whose library neither corner's session
# loads, so the func constraints stop there. A driver has no place in a view
# either: write_timing_model can count the clock port's driver into every arc,
# and the top gives its own. The views are written from the func constraints
# without their set_driving_cell lines.
$(HANDOFF_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "$@ still names a driving cell"; rm $@; exit 1; fi

# ABSTRACT AND PARASITICS
$(HANDOFF_DIR)/layout.stamp: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/10_final.odb flow/handoff.tcl $(RCX_RULES) -- $(PNR_EXTRACT_ARGS)

$(HANDOFF_BASE).lef $(HANDOFF_BASE).spef &: $(HANDOFF_DIR)/layout.stamp
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=layout $(HANDOFF_RUN) > $(HANDOFF_LOGS)/layout.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/layout.log; exit 1)

# TIMING VIEWS
# One session for each corner, with that corner's libraries alone.
$(HANDOFF_DIR)/ss.stamp: $(HANDOFF_SDC) $(HANDOFF_BASE).spef FORCE
	@$(STAMP) $@ $(FLOW_DIR)/10_final.odb flow/handoff.tcl flow/constraints.tcl $(HANDOFF_SDC) \
	  $(HANDOFF_BASE).spef -- $(LIB_SLOW) $(LIB_MACRO)

$(HANDOFF_BASE)_ss.lib: $(HANDOFF_DIR)/ss.stamp
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=corner HANDOFF_CORNER=ss HANDOFF_LIBS="$(LIB_SLOW) $(LIB_MACRO)" \
	  $(HANDOFF_RUN) > $(HANDOFF_LOGS)/ss.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/ss.log; exit 1)
	@grep 'worst slack\|period' $(HANDOFF_LOGS)/ss.log

$(HANDOFF_DIR)/ff.stamp: $(HANDOFF_SDC) $(HANDOFF_BASE).spef FORCE
	@$(STAMP) $@ $(FLOW_DIR)/10_final.odb flow/handoff.tcl flow/constraints.tcl $(HANDOFF_SDC) \
	  $(HANDOFF_BASE).spef -- $(LIB_FAST) $(LIB_MACRO)

$(HANDOFF_BASE)_ff.lib: $(HANDOFF_DIR)/ff.stamp
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=corner HANDOFF_CORNER=ff HANDOFF_LIBS="$(LIB_FAST) $(LIB_MACRO)" \
	  $(HANDOFF_RUN) > $(HANDOFF_LOGS)/ff.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/ff.log; exit 1)
	@grep 'worst slack\|period' $(HANDOFF_LOGS)/ff.log

# CHECK
# Ends on one line, CHECK handoff PASS or CHECK handoff FAIL, and fails with it.
HANDOFF_CHECK = python3 scripts/check_handoff.py check --top $(DESIGN_TOP) --config flow/config.mk \
                --netlist $(HANDOFF_BASE).v --lef $(HANDOFF_BASE).lef --gds $(HANDOFF_BASE).gds \
                --spef $(HANDOFF_BASE).spef --sdc $(HANDOFF_BASE).sdc

check-handoff: handoff
	@$(HANDOFF_CHECK) --slow $(HANDOFF_BASE)_ss.lib --fast $(HANDOFF_BASE)_ff.lib

# The same check on a fast view with one port taken out, which it must fail.
HANDOFF_BAD     := $(HANDOFF_DIR)/bad
HANDOFF_BAD_PORT ?= rx_valid

check-handoff-bad: handoff
	@mkdir -p $(HANDOFF_BAD)
	@python3 scripts/check_handoff.py drop-port --liberty $(HANDOFF_BASE)_ff.lib --port '$(HANDOFF_BAD_PORT)' \
	  --out $(HANDOFF_BAD)/$(DESIGN_TOP)_ff.lib
	@if $(HANDOFF_CHECK) --slow $(HANDOFF_BASE)_ss.lib --fast $(HANDOFF_BAD)/$(DESIGN_TOP)_ff.lib \
	  > $(HANDOFF_BAD)/check.log 2>&1; then cat $(HANDOFF_BAD)/check.log; \
	  echo "CHECK handoff-bad FAIL: the check passed a fast view without $(HANDOFF_BAD_PORT)"; exit 1; fi; \
	cat $(HANDOFF_BAD)/check.log; \
	if grep -q '^CHECK handoff FAIL' $(HANDOFF_BAD)/check.log; then \
	  echo "CHECK handoff-bad PASS: the check failed on the view without $(HANDOFF_BAD_PORT)"; \
	else echo "CHECK handoff-bad FAIL: the check gave no verdict"; exit 1; fi
