# HAND-OFF VIEWS
# The views are written from a final routed database as it stands. No flow
# or ECO stage is a prerequisite, so that building them never reruns the
# layout: run make clip-eco first (make eco-leakage for release 1.1, make eco gds
# for release 1.0).
HANDOFF_DIR     ?= build/handoff

# LAYOUT
# Release 1.2, the CLIP ECO's layout, by default; release 1.1 (the leakage
# ECO's) with HANDOFF_LAYOUT=leakage and release 1.0 with
# HANDOFF_LAYOUT=release. Each file can also be named on its own. The ECOs'
# databases are read by the layout tool only, like the flow's.
HANDOFF_LAYOUT  ?= clip
# HANDOFF_SIGNOFF names the layout's rows in runs/signoff.csv, whose setup
# and hold the views are held to.
ifeq ($(HANDOFF_LAYOUT),clip)
HANDOFF_ODB     ?= build/clip/final.odb
HANDOFF_DEF     ?= build/clip/final.def
HANDOFF_NETLIST ?= build/clip/final.v
HANDOFF_GDS     ?= build/clip/final.gds
HANDOFF_SIGNOFF ?= $(DESIGN_TOP)-clip
else ifeq ($(HANDOFF_LAYOUT),leakage)
HANDOFF_ODB     ?= $(ECO_DIR)/final.odb
HANDOFF_DEF     ?= $(ECO_DIR)/final.def
HANDOFF_NETLIST ?= $(ECO_DIR)/final.v
HANDOFF_GDS     ?= $(ECO_DIR)/final.gds
HANDOFF_SIGNOFF ?= $(DESIGN_TOP)-leakage
else ifeq ($(HANDOFF_LAYOUT),release)
HANDOFF_ODB     ?= $(FLOW_DIR)/10_final.odb
HANDOFF_DEF     ?= $(FLOW_DIR)/10_final.def
HANDOFF_NETLIST ?= $(FLOW_DIR)/10_final.v
HANDOFF_GDS     ?= $(FLOW_DIR)/final.gds
HANDOFF_SIGNOFF ?= $(DESIGN_TOP)
else
$(error HANDOFF_LAYOUT is $(HANDOFF_LAYOUT), not clip, leakage or release)
endif

# Sign-off's record, which holds the rows of the layout that was signed off
# last. A layout timed from another copy is held to that copy's record.
HANDOFF_RECORD  ?= runs/signoff.csv

HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_THREADS ?= 3
HANDOFF_CPUS    ?= 12-14
HANDOFF_SDC     := $(HANDOFF_DIR)/views.sdc
HANDOFF_BASE    := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS   := $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE)_ss.lib $(HANDOFF_BASE)_ff.lib \
                   $(HANDOFF_BASE).v $(HANDOFF_BASE)_ss.spef $(HANDOFF_BASE)_ff.spef \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(mode).sdc)
HANDOFF_TIMING  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/timing_$(mode)_$(corner).rpt))
HANDOFF_RUN      = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(HANDOFF_SDC) $(PNR_RUN) flow/handoff.tcl

# Plain timing sessions, pinned like the layout sessions.
HANDOFF_PIN      = taskset -c $(HANDOFF_CPUS)
HANDOFF_STA      = $(HANDOFF_PIN) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD = $(HANDOFF_PIN) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# LIBRARIES OF EACH CORNER
# The ECO leaves RVT cells in the layout, so every session reads that
# flavour too. Its INVBUF library holds the drivers that the SDCs name
# (LIB_DRIVER_SLOW and LIB_DRIVER_FAST), which are not listed again.
LIB_TYP         := $(call corner_libs,LVT,TT) $(call corner_libs,SLVT,TT)
HANDOFF_LIBS_ss := $(LIB_SLOW) $(call corner_libs,RVT,SS) $(LIB_MACRO)
HANDOFF_LIBS_tt := $(LIB_TYP) $(call corner_libs,RVT,TT) $(LIB_MACRO)
HANDOFF_LIBS_ff := $(LIB_FAST) $(call corner_libs,RVT,FF) $(LIB_MACRO)
HANDOFF_LEFS    := $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)
HANDOFF_SOURCE_func  := $(SDC_FUNC)
HANDOFF_SOURCE_shift := $(SDC_SHIFT)

# The extraction rules hold one model, so TT is timed on the SS file.
HANDOFF_SPEF_ss := $(HANDOFF_BASE)_ss.spef
HANDOFF_SPEF_tt := $(HANDOFF_BASE)_ss.spef
HANDOFF_SPEF_ff := $(HANDOFF_BASE)_ff.spef
HANDOFF_VIEW_DIR := $(HANDOFF_WORK)/view

$(HANDOFF_DIR)/%: FLOW_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/%: FLOW_CPUS = $(HANDOFF_CPUS)

.PHONY: handoff check-handoff check-handoff-bad handoff-libs-bad clock-report clock-report-bad
handoff: $(HANDOFF_VIEWS) $(HANDOFF_TIMING)

# COPIES
# Taken again only when the content differs.
$(HANDOFF_BASE).gds: FORCE
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_GDS) $@ || cp $(HANDOFF_GDS) $@

$(HANDOFF_BASE).v: FORCE
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_NETLIST) $@ || cp $(HANDOFF_NETLIST) $@

# CONSTRAINTS OF THE TIMING VIEWS
# A driver has no place in a view: write_timing_model can count the clock
# port's driver into every arc, and the top gives its own. The views are
# written from the func constraints without their set_driving_cell lines.
$(HANDOFF_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "$@ still names a driving cell"; rm $@; exit 1; fi

# ABSTRACT
$(HANDOFF_DIR)/layout.stamp: FORCE
	@$(HANDOFF_PIN) $(STAMP) $@ $(HANDOFF_ODB) flow/handoff.tcl

$(HANDOFF_BASE).lef: $(HANDOFF_DIR)/layout.stamp
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=layout $(HANDOFF_RUN) > $(HANDOFF_LOGS)/layout.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/layout.log; exit 1)

# PARASITICS
# The layout's DEF extracted as sign-off extracts it (flow/extract_kit.tcl):
# the kit's rules, layer and via resistances and the rules' one process
# corner. The rules hold a single model, so the file serves as maximum RC
# beside the SS view and as minimum RC beside the FF view, as sign-off's
# SS, TT and FF files are one extraction. The layout tool's own extraction
# read up to 21 ps less setup at SS.
$(HANDOFF_WORK)/extract.stamp: FORCE
	@mkdir -p $(@D)
	@$(HANDOFF_PIN) $(STAMP) $@ $(HANDOFF_DEF) flow/extract_kit.tcl -- $(RCX_RULES) $(RC_SETUP) $(LIB_DRIVER_SLOW) \
	  $(HANDOFF_LEFS)

$(HANDOFF_WORK)/extracted.spef: $(HANDOFF_WORK)/extract.stamp
	@mkdir -p $(HANDOFF_LOGS)
	EXTRACT_DEF=$(HANDOFF_DEF) EXTRACT_SPEF=$@ $(HANDOFF_OPENROAD) flow/extract_kit.tcl \
	  > $(HANDOFF_LOGS)/extract.log 2>&1 || (rm -f $@; tail -20 $(HANDOFF_LOGS)/extract.log; exit 1)

$(HANDOFF_BASE)_%.spef: $(HANDOFF_WORK)/extracted.spef
	@cmp -s $< $@ || cp $< $@

# TIMING VIEWS
# One session for each corner in the open timer, with that corner's
# libraries alone (scripts/handoff_view.tcl): with both loaded, the fast view
# would carry the slow corner's clock-to-output. It times the final netlist
# on that SPEF as sign-off does, writes the raw model and measures what the
# model leaves out, and scripts/handoff_view.py completes the view. The
# layout tool's timer read up to 4 ps less setup than sign-off on the same
# SPEF (some OA331 and OA332 arcs), so it writes no view.
define HANDOFF_VIEW
$(HANDOFF_VIEW_DIR)/$(1).stamp: $(HANDOFF_SDC) $(HANDOFF_BASE).v $(HANDOFF_SPEF_$(1)) FORCE
	@mkdir -p $$(@D)
	@$(HANDOFF_PIN) $(STAMP) $$@ $(HANDOFF_BASE).v $(HANDOFF_SPEF_$(1)) $(HANDOFF_SDC) scripts/handoff_view.tcl \
	  scripts/handoff_view_inputs.tcl scripts/handoff_design.tcl scripts/handoff_procs.tcl -- $(HANDOFF_LIBS_$(1)) $(HANDOFF_LEFS)

$(HANDOFF_VIEW_DIR)/$(1).raw.lib $(HANDOFF_VIEW_DIR)/$(1).tsv &: $(HANDOFF_VIEW_DIR)/$(1).stamp
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_NETLIST=$(HANDOFF_BASE).v \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_CORNER=$(1) \
	  HANDOFF_FIGURES=$(HANDOFF_VIEW_DIR)/$(1).tsv HANDOFF_RAW=$(HANDOFF_VIEW_DIR)/$(1).raw.lib \
	  $$(HANDOFF_OPENROAD) scripts/handoff_view.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || (rm -f $(HANDOFF_VIEW_DIR)/$(1).tsv; tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1)
	@grep '^worst slack\|least period\|pulse width\|^leakage\|^early' $(HANDOFF_LOGS)/$(1).log

$(HANDOFF_BASE)_$(1).lib: $(HANDOFF_VIEW_DIR)/$(1).raw.lib $(HANDOFF_VIEW_DIR)/$(1).tsv scripts/handoff_view.py
	$(HANDOFF_PIN) python3 scripts/handoff_view.py --raw $(HANDOFF_VIEW_DIR)/$(1).raw.lib \
	  --figures $(HANDOFF_VIEW_DIR)/$(1).tsv --top $(DESIGN_TOP) --out $$@
endef
$(eval $(call HANDOFF_VIEW,ss))
$(eval $(call HANDOFF_VIEW,ff))

# STAND-ALONE SDC
# The committed SDCs take their port budgets from sign-off's helper. Each
# mode is read with the helper on the final netlist and SPEF at SS and at FF
# (openroad, with the LEFs, so that the macros are left out of the mean as at
# sign-off), and the generator writes the budgets against one register's
# clock pin for every corner.
define HANDOFF_REFERENCE
$(HANDOFF_WORK)/sdc/$(1)_$(2).stamp: $(HANDOFF_BASE).v $(HANDOFF_SPEF_$(2)) FORCE
	@$(HANDOFF_PIN) $(STAMP) $$@ $(HANDOFF_BASE).v $(HANDOFF_SPEF_$(2)) scripts/handoff_design.tcl scripts/handoff_sdc.tcl \
	  $(HANDOFF_SOURCE_$(1)) $(SIGNOFF_HELPER_DIR)/sdc.tcl -- $(HANDOFF_LIBS_$(2)) $(HANDOFF_LEFS)

$(HANDOFF_WORK)/sdc/$(1)_$(2).tsv: $(HANDOFF_WORK)/sdc/$(1)_$(2).stamp
	@echo "$(1) at $(2): constraints with the helper, log in $(HANDOFF_WORK)/sdc/$(1)_$(2).log"
	@HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_NETLIST=$(HANDOFF_BASE).v \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) HANDOFF_SDC_SOURCE=$(HANDOFF_SOURCE_$(1)) HANDOFF_FIGURES=$$@ \
	  $$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2).log 2>&1 \
	  || (rm -f $$@; tail -20 $(HANDOFF_WORK)/sdc/$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(eval $(call HANDOFF_REFERENCE,$(mode),$(corner)))))

$(HANDOFF_BASE)_%.sdc: $(HANDOFF_WORK)/sdc/%_ss.tsv $(HANDOFF_WORK)/sdc/%_ff.tsv scripts/handoff_sdc.py
	$(HANDOFF_PIN) python3 scripts/handoff_sdc.py --source $(HANDOFF_SOURCE_$*) --out $@ \
	  --reference ss=$(HANDOFF_WORK)/sdc/$*_ss.tsv --reference ff=$(HANDOFF_WORK)/sdc/$*_ff.tsv

# TIMING REPORTS
# Each mode and corner in its own plain session on the stand-alone SDC.
define HANDOFF_REPORT
$(HANDOFF_WORK)/timing/$(1)_$(2).stamp: $(HANDOFF_BASE).v $(HANDOFF_SPEF_$(2)) $(HANDOFF_BASE)_$(1).sdc FORCE
	@$(HANDOFF_PIN) $(STAMP) $$@ $(HANDOFF_BASE).v $(HANDOFF_SPEF_$(2)) $(HANDOFF_BASE)_$(1).sdc scripts/handoff_design.tcl \
	  scripts/handoff_timing.tcl -- $(HANDOFF_LIBS_$(2))

$(HANDOFF_REPORTS)/timing_$(1)_$(2).rpt $(HANDOFF_WORK)/timing/$(1)_$(2).tsv &: $(HANDOFF_WORK)/timing/$(1)_$(2).stamp
	@mkdir -p $(HANDOFF_REPORTS)
	@HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_BASE).v HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) \
	  HANDOFF_SDC=$(HANDOFF_BASE)_$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/timing/$(1)_$(2).tsv HANDOFF_REPORT=$(HANDOFF_REPORTS)/timing_$(1)_$(2).rpt \
	  $$(HANDOFF_STA) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing/$(1)_$(2).log 2>&1 \
	  || (rm -f $(HANDOFF_REPORTS)/timing_$(1)_$(2).rpt; tail -20 $(HANDOFF_WORK)/timing/$(1)_$(2).log; exit 1)
	@grep '^timing ' $(HANDOFF_WORK)/timing/$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_REPORT,$(mode),$(corner)))))

# CHECK
# Ends on one line, CHECK handoff PASS or CHECK handoff FAIL, and fails with it.
# Each stand-alone SDC, timed in a plain session at SS and FF, must give the
# slack of the committed SDC read with the helper, overall and at every port.
HANDOFF_COMPARE = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,\
                  --compare $(mode):$(corner):$(HANDOFF_WORK)/sdc/$(mode)_$(corner).tsv=$(HANDOFF_WORK)/timing/$(mode)_$(corner).tsv))
HANDOFF_CHECK = $(HANDOFF_PIN) python3 scripts/check_handoff.py check --top $(DESIGN_TOP) --config flow/config.mk \
                --netlist $(HANDOFF_BASE).v --lef $(HANDOFF_BASE).lef --gds $(HANDOFF_BASE).gds \
                --spef $(HANDOFF_BASE)_ss.spef $(HANDOFF_BASE)_ff.spef \
                $(foreach mode,$(HANDOFF_MODES),--standalone $(HANDOFF_BASE)_$(mode).sdc) \
                --signoff $(HANDOFF_RECORD) --signoff-name $(HANDOFF_SIGNOFF) --view-constraints $(HANDOFF_SDC)
HANDOFF_SESSIONS = --session ss=$(HANDOFF_VIEW_DIR)/ss.tsv --session ff=$(HANDOFF_VIEW_DIR)/ff.tsv

check-handoff: handoff
	@$(HANDOFF_CHECK) --slow $(HANDOFF_BASE)_ss.lib --fast $(HANDOFF_BASE)_ff.lib $(HANDOFF_SESSIONS) $(HANDOFF_COMPARE)

# The same check on five spoilt inputs, each of which it must fail: a fast
# view with one port taken out, a slow view without the minimum pulse width
# of clk, a func SDC whose reference budget is 10 ps longer, timed at SS,
# the views that the layout tool writes on its own extraction
# (flow/handoff.tcl, step own), as release 1.1 and earlier did, and both
# views with the model's own setup arcs at the reset inputs, nominal and
# with the clock latency counted against a bound that ignores it.
HANDOFF_BAD        := $(HANDOFF_DIR)/bad
HANDOFF_BAD_PORT   ?= rx_valid
HANDOFF_BAD_PULSE  ?= clk
HANDOFF_BAD_MATCH  ?= ref_valid
HANDOFF_BAD_STEP   ?= 10
HANDOFF_BAD_RESETS ?= rst_n presetn

HANDOFF_OWN := $(HANDOFF_BAD)/own

define HANDOFF_OWN_VIEW
$(HANDOFF_OWN)/$(1).stamp: $(HANDOFF_SDC) FORCE
	@mkdir -p $$(@D)
	@$(HANDOFF_PIN) $(STAMP) $$@ $(HANDOFF_ODB) flow/handoff.tcl flow/constraints.tcl scripts/handoff_procs.tcl \
	  $(HANDOFF_SDC) $(RCX_RULES) -- $(HANDOFF_LIBS_$(1)) $(PNR_EXTRACT_ARGS)

$(HANDOFF_OWN)/$(DESIGN_TOP)_$(1).lib $(HANDOFF_OWN)/$(DESIGN_TOP)_$(1).tsv &: $(HANDOFF_OWN)/$(1).stamp
	HANDOFF_DIR=$(HANDOFF_OWN) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_STEP=own HANDOFF_CORNER=$(1) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" $$(PNR_RUN) flow/handoff.tcl > $(HANDOFF_OWN)/$(1).log 2>&1 \
	  || (rm -f $(HANDOFF_OWN)/$(DESIGN_TOP)_$(1).tsv; tail -20 $(HANDOFF_OWN)/$(1).log; exit 1)
endef
$(eval $(call HANDOFF_OWN_VIEW,ss))
$(eval $(call HANDOFF_OWN_VIEW,ff))

check-handoff-bad: handoff $(HANDOFF_OWN)/$(DESIGN_TOP)_ss.lib $(HANDOFF_OWN)/$(DESIGN_TOP)_ff.lib
	@mkdir -p $(HANDOFF_BAD)
	@$(HANDOFF_PIN) python3 scripts/check_handoff.py drop-port --liberty $(HANDOFF_BASE)_ff.lib --port '$(HANDOFF_BAD_PORT)' \
	  --out $(HANDOFF_BAD)/$(DESIGN_TOP)_ff.lib
	@$(HANDOFF_PIN) python3 scripts/check_handoff.py drop-pulse --liberty $(HANDOFF_BASE)_ss.lib --pin '$(HANDOFF_BAD_PULSE)' \
	  --out $(HANDOFF_BAD)/$(DESIGN_TOP)_ss.lib
	@$(HANDOFF_PIN) python3 scripts/check_handoff.py shift-budget --sdc $(HANDOFF_BASE)_func.sdc --match '$(HANDOFF_BAD_MATCH)' \
	  --by $(HANDOFF_BAD_STEP) --out $(HANDOFF_BAD)/$(DESIGN_TOP)_func.sdc
	@mkdir -p $(HANDOFF_BAD)/resets
	@for corner in ss ff; do \
	  $(HANDOFF_PIN) python3 scripts/check_handoff.py model-checks --liberty $(HANDOFF_BASE)_$$corner.lib \
	    --raw $(HANDOFF_VIEW_DIR)/$$corner.raw.lib $(foreach port,$(HANDOFF_BAD_RESETS),--port $(port)) \
	    --out $(HANDOFF_BAD)/resets/$(DESIGN_TOP)_$$corner.lib || exit 1; \
	done
	@HANDOFF_LIBS="$(HANDOFF_LIBS_ss)" HANDOFF_NETLIST=$(HANDOFF_BASE).v HANDOFF_SPEF=$(HANDOFF_SPEF_ss) \
	  HANDOFF_SDC=$(HANDOFF_BAD)/$(DESIGN_TOP)_func.sdc HANDOFF_FIGURES=$(HANDOFF_BAD)/func_ss.tsv \
	  $(HANDOFF_STA) scripts/handoff_timing.tcl > $(HANDOFF_BAD)/func_ss.log 2>&1 \
	  || (tail -20 $(HANDOFF_BAD)/func_ss.log; exit 1)
	@failed=""; \
	if $(HANDOFF_CHECK) --slow $(HANDOFF_BASE)_ss.lib --fast $(HANDOFF_BAD)/$(DESIGN_TOP)_ff.lib $(HANDOFF_SESSIONS) $(HANDOFF_COMPARE) \
	  > $(HANDOFF_BAD)/view.log 2>&1; then failed="$$failed view"; fi; \
	grep '^FAIL\|^CHECK' $(HANDOFF_BAD)/view.log; \
	grep -q '^CHECK handoff FAIL' $(HANDOFF_BAD)/view.log || failed="$$failed view"; \
	if $(HANDOFF_CHECK) --slow $(HANDOFF_BAD)/$(DESIGN_TOP)_ss.lib --fast $(HANDOFF_BASE)_ff.lib $(HANDOFF_SESSIONS) $(HANDOFF_COMPARE) \
	  > $(HANDOFF_BAD)/pulse.log 2>&1; then failed="$$failed pulse"; fi; \
	grep '^FAIL\|^CHECK' $(HANDOFF_BAD)/pulse.log; \
	grep -q '^FAIL: slow view: $(HANDOFF_BAD_PULSE) has no high pulse width' $(HANDOFF_BAD)/pulse.log || failed="$$failed pulse"; \
	grep -q '^CHECK handoff FAIL' $(HANDOFF_BAD)/pulse.log || failed="$$failed pulse"; \
	if $(HANDOFF_CHECK) --slow $(HANDOFF_BASE)_ss.lib --fast $(HANDOFF_BASE)_ff.lib $(HANDOFF_SESSIONS) \
	  $(subst $(HANDOFF_WORK)/timing/func_ss.tsv,$(HANDOFF_BAD)/func_ss.tsv,$(HANDOFF_COMPARE)) \
	  > $(HANDOFF_BAD)/sdc.log 2>&1; then failed="$$failed sdc"; fi; \
	grep '^FAIL\|^CHECK' $(HANDOFF_BAD)/sdc.log; \
	grep -q '^CHECK handoff FAIL' $(HANDOFF_BAD)/sdc.log || failed="$$failed sdc"; \
	if $(HANDOFF_CHECK) --slow $(HANDOFF_OWN)/$(DESIGN_TOP)_ss.lib --fast $(HANDOFF_OWN)/$(DESIGN_TOP)_ff.lib \
	  --session ss=$(HANDOFF_OWN)/$(DESIGN_TOP)_ss.tsv --session ff=$(HANDOFF_OWN)/$(DESIGN_TOP)_ff.tsv $(HANDOFF_COMPARE) \
	  > $(HANDOFF_BAD)/own.log 2>&1; then failed="$$failed own"; fi; \
	grep '^FAIL\|^CHECK' $(HANDOFF_BAD)/own.log; \
	grep -q '^CHECK handoff FAIL' $(HANDOFF_BAD)/own.log || failed="$$failed own"; \
	if $(HANDOFF_CHECK) --slow $(HANDOFF_BAD)/resets/$(DESIGN_TOP)_ss.lib --fast $(HANDOFF_BAD)/resets/$(DESIGN_TOP)_ff.lib \
	  $(HANDOFF_SESSIONS) $(HANDOFF_COMPARE) > $(HANDOFF_BAD)/resets.log 2>&1; then failed="$$failed resets"; fi; \
	grep '^FAIL\|^CHECK' $(HANDOFF_BAD)/resets.log; \
	for port in $(HANDOFF_BAD_RESETS); do for view in slow fast; do \
	  grep -q "^FAIL: $$view view: $$port setup .* leaves" $(HANDOFF_BAD)/resets.log || failed="$$failed resets($$view $$port)"; \
	done; done; \
	grep -q '^CHECK handoff FAIL' $(HANDOFF_BAD)/resets.log || failed="$$failed resets"; \
	if [ -n "$$failed" ]; then echo "CHECK handoff-bad FAIL: the check passed or gave no verdict on:$$failed"; exit 1; fi; \
	echo "CHECK handoff-bad PASS: the check failed on the view without $(HANDOFF_BAD_PORT), on the slow view without the pulse width of $(HANDOFF_BAD_PULSE), on the func SDC with the $(HANDOFF_BAD_MATCH) budget $(HANDOFF_BAD_STEP) ps longer, on the views of the layout tool's own extraction and on the views with the model's own setup arcs at $(HANDOFF_BAD_RESETS)"

# LIBRARIES OF A VIEW SESSION
# The SS view session with one flavour's libraries left out must stop on the
# instances that have no Liberty cell. The release layout has no RVT cell,
# so there the SLVT libraries are left out.
HANDOFF_BAD_FLAVOUR ?= $(if $(filter release,$(HANDOFF_LAYOUT)),SLVT,RVT)
HANDOFF_LIBS_SHORT  := $(filter-out $(call corner_libs,$(HANDOFF_BAD_FLAVOUR),SS),$(HANDOFF_LIBS_ss))

handoff-libs-bad: $(HANDOFF_SDC) $(HANDOFF_BASE).v $(HANDOFF_SPEF_ss)
	@mkdir -p $(HANDOFF_BAD)/libs
	@if [ "$(words $(HANDOFF_LIBS_SHORT))" = "$(words $(HANDOFF_LIBS_ss))" ]; then \
	  echo "CHECK handoff-libs-bad FAIL: no $(HANDOFF_BAD_FLAVOUR) library to leave out"; exit 1; fi
	@if HANDOFF_LIBS="$(HANDOFF_LIBS_SHORT)" HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_NETLIST=$(HANDOFF_BASE).v \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_ss) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_CORNER=ss \
	  HANDOFF_FIGURES=$(HANDOFF_BAD)/libs/ss.tsv HANDOFF_RAW=$(HANDOFF_BAD)/libs/ss.raw.lib \
	  $(HANDOFF_OPENROAD) scripts/handoff_view.tcl > $(HANDOFF_BAD)/libs/ss.log 2>&1; then \
	  echo "CHECK handoff-libs-bad FAIL: the view session ran to its end without the $(HANDOFF_BAD_FLAVOUR) libraries"; exit 1; fi
	@if grep -h 'have no Liberty cell' $(HANDOFF_BAD)/libs/ss.log; then \
	  echo "CHECK handoff-libs-bad PASS: the view session stopped without the $(HANDOFF_BAD_FLAVOUR) libraries"; \
	else tail -5 $(HANDOFF_BAD)/libs/ss.log; echo "CHECK handoff-libs-bad FAIL: the session stopped for another reason"; exit 1; fi

# CLOCK REPORT
# Insertion delay and skew at register and macro clock pins, per mode at SS
# and FF, and the registers behind a clock gate. Ends on CHECK clock-report.
define HANDOFF_CLOCK
$(HANDOFF_WORK)/clock/$(1)_$(2).stamp: $(HANDOFF_BASE).v $(HANDOFF_SPEF_$(2)) $(HANDOFF_BASE)_$(1).sdc FORCE
	@$(HANDOFF_PIN) $(STAMP) $$@ $(HANDOFF_BASE).v $(HANDOFF_SPEF_$(2)) $(HANDOFF_BASE)_$(1).sdc scripts/handoff_design.tcl \
	  scripts/clock_report.tcl -- $(HANDOFF_LIBS_$(2))

$(HANDOFF_WORK)/clock/$(1)_$(2).tsv: $(HANDOFF_WORK)/clock/$(1)_$(2).stamp
	@echo "$(1) at $(2): clock sinks, log in $(HANDOFF_WORK)/clock/$(1)_$(2).log"
	@HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_BASE).v HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) \
	  HANDOFF_SDC=$(HANDOFF_BASE)_$(1).sdc CLOCK_SINKS=$$@ \
	  $$(HANDOFF_STA) scripts/clock_report.tcl > $(HANDOFF_WORK)/clock/$(1)_$(2).log 2>&1 \
	  || (rm -f $$@; tail -20 $(HANDOFF_WORK)/clock/$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(eval $(call HANDOFF_CLOCK,$(mode),$(corner)))))

HANDOFF_CLOCK_SINKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(HANDOFF_WORK)/clock/$(mode)_$(corner).tsv))

clock-report: $(HANDOFF_CLOCK_SINKS)
	@mkdir -p $(HANDOFF_REPORTS)
	@$(HANDOFF_PIN) python3 scripts/clock_report.py report \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,--session $(mode):$(corner)=$(HANDOFF_WORK)/clock/$(mode)_$(corner).tsv)) \
	  > $(HANDOFF_REPORTS)/clock.txt; status=$$?; cat $(HANDOFF_REPORTS)/clock.txt; exit $$status

# The report on a copy of the netlist in which one register's clock pin is
# tied low, which it must fail. Every session runs on the copy.
CLOCK_BAD          := $(HANDOFF_DIR)/bad/clock
CLOCK_BAD_REGISTER ?= u_config.g_step[0].value[0]$$_DFF_P_

clock-report-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(CLOCK_BAD)
	@$(HANDOFF_PIN) python3 scripts/clock_report.py tie-clock --netlist $(HANDOFF_BASE).v --instance '$(CLOCK_BAD_REGISTER)' \
	  --out $(CLOCK_BAD)/$(DESIGN_TOP).v
	@for mode in $(HANDOFF_MODES); do for corner in ss ff; do \
	  case $$corner in ss) libs="$(HANDOFF_LIBS_ss)"; spef=$(HANDOFF_SPEF_ss);; ff) libs="$(HANDOFF_LIBS_ff)"; spef=$(HANDOFF_SPEF_ff);; esac; \
	  HANDOFF_LIBS="$$libs" HANDOFF_NETLIST=$(CLOCK_BAD)/$(DESIGN_TOP).v HANDOFF_SPEF=$$spef \
	    HANDOFF_SDC=$(HANDOFF_BASE)_$$mode.sdc CLOCK_SINKS=$(CLOCK_BAD)/$${mode}_$$corner.tsv \
	    $(HANDOFF_STA) scripts/clock_report.tcl > $(CLOCK_BAD)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_BAD)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	@if $(HANDOFF_PIN) python3 scripts/clock_report.py report \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,--session $(mode):$(corner)=$(CLOCK_BAD)/$(mode)_$(corner).tsv)) \
	  > $(CLOCK_BAD)/report.txt 2>&1; then cat $(CLOCK_BAD)/report.txt; \
	  echo 'CHECK clock-report-bad FAIL: the report passed a netlist with $(CLOCK_BAD_REGISTER)/CLK tied low'; exit 1; fi; \
	grep '^FAIL\|^CHECK' $(CLOCK_BAD)/report.txt; \
	if grep -q '^CHECK clock-report FAIL' $(CLOCK_BAD)/report.txt; then \
	  echo 'CHECK clock-report-bad PASS: the report failed on the netlist with $(CLOCK_BAD_REGISTER)/CLK tied low'; \
	else echo "CHECK clock-report-bad FAIL: the report gave no verdict"; exit 1; fi
