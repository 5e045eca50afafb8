# POWER TRIALS OF THE CLIP LAYOUT
# Three trials toward the CLIP ECO's goal of 71.2 mW of workload power at TT
# (signoff/lubin_nlec_clip.toml), each on the routed CLIP layout within the
# ECO's rules. None is part of the build or of CI, and none changes the
# layout that sign-off reads: they write under build/clip/power and are
# priced by the project's power report on sign-off's extraction and workload
# activity of the CLIP layout, which CLIP_POWER_SIGNOFF names.
#   flavours  logic cells to slower threshold flavours down to the ECO's setup goal
#   clock     the clock buffers that drive clock pins to RVT
#   hold      trial 1, then the hold buffers that the leakage ECO left without a purpose
# No flow stage is a prerequisite, so a trial never rebuilds the layout: it
# stops if the CLIP layout or its extraction is missing.
export CLIP_POWER_OUT CLIP_POWER_START CLIP_POWER_SPEF CLIP_POWER_TARGET CLIP_POWER_MARGIN CLIP_POWER_CHUNK CLIP_POWER_HOLD_NEED

CLIP_POWER_DIR      := $(CLIP_DIR)/power
CLIP_POWER_SIGNOFF  ?= $(CLIP_OUT)
CLIP_POWER_SPEF     := $(CLIP_SPEF)
# setup goal 15 ps and 1 ps for the difference to sign-off's timing
CLIP_POWER_TARGET   := 16
CLIP_POWER_MARGIN   := 3
CLIP_POWER_CHUNK    := 256
# 5 ps of hold, 15 ps for the buffer's own delay at FF, 5 ps for the wire
CLIP_POWER_HOLD_NEED := 25
CLIP_POWER_TRIALS   := flavours clock hold
CLIP_POWER_START_flavours := $(CLIP_FINAL).odb
CLIP_POWER_START_clock    := $(CLIP_FINAL).odb
CLIP_POWER_START_hold     := $(CLIP_POWER_DIR)/flavours/final.odb
CLIP_POWER_CPUS     ?= 0-3
CLIP_POWER_RUN       = taskset -c $(CLIP_POWER_CPUS) $(PNR) -exit -no_init -no_splash -threads 4

.PHONY: clip-power-trials clip-power-frozen clip-power-signoff $(addprefix clip-power-,$(CLIP_POWER_TRIALS))

define CLIP_POWER_TRIAL
$(CLIP_POWER_DIR)/$(1)/final.odb: eco/clip/power_$(1).tcl eco/clip/power_session.tcl $(if $(filter hold,$(1)),$(CLIP_POWER_DIR)/flavours/final.odb)
	@for file in $(CLIP_POWER_START_$(1)) $(CLIP_SPEF); do test -f $$$$file || { echo "$$$$file is missing: build the CLIP layout first"; exit 1; }; done
	@mkdir -p $$(@D)
	CLIP_POWER_OUT=$$(@D) CLIP_POWER_START=$(CLIP_POWER_START_$(1)) $(CLIP_POWER_RUN) eco/clip/power_$(1).tcl \
	  > $$(@D)/trial.log 2>&1 || (tail -20 $$(@D)/trial.log; exit 1)
	@grep '^clip power' $$(@D)/trial.log

clip-power-$(1): $(CLIP_POWER_DIR)/$(1)/final.odb
	@$(MAKE) --no-print-directory power-report POWER_DIR=$(CLIP_POWER_DIR)/$(1)/report POWER_DEF=$(CLIP_POWER_DIR)/$(1)/final.def \
	  POWER_SPEF_DIR=$(CLIP_POWER_SIGNOFF)/parasitics POWER_ACTIVITY=$(CLIP_POWER_SIGNOFF)/activity/activity.tcl POWER_CPUS=$(CLIP_POWER_CPUS) \
	  > $(CLIP_POWER_DIR)/$(1)/report.log 2>&1 || (tail -5 $(CLIP_POWER_DIR)/$(1)/report.log; exit 1)
	@tail -1 $(CLIP_POWER_DIR)/$(1)/report.log
endef
$(foreach trial,$(CLIP_POWER_TRIALS),$(eval $(call CLIP_POWER_TRIAL,$(trial))))

# The CLIP layout's own report on the same inputs is the reference.
$(CLIP_POWER_DIR)/layout/report/power.json:
	@$(MAKE) --no-print-directory power-report POWER_DIR=$(@D) POWER_DEF=$(CLIP_FINAL).def \
	  POWER_SPEF_DIR=$(CLIP_POWER_SIGNOFF)/parasitics POWER_ACTIVITY=$(CLIP_POWER_SIGNOFF)/activity/activity.tcl POWER_CPUS=$(CLIP_POWER_CPUS) \
	  > $(CLIP_POWER_DIR)/layout.log 2>&1 || (tail -5 $(CLIP_POWER_DIR)/layout.log; exit 1)

clip-power-trials: $(CLIP_POWER_DIR)/layout/report/power.json $(addprefix clip-power-,$(CLIP_POWER_TRIALS))
	@python3 eco/clip/power_trials.py --config $(CLIP_CONFIG) --signoff $(CLIP_POWER_SIGNOFF)/report.json \
	  --layout $(CLIP_POWER_DIR)/layout/report/power.json \
	  $(foreach trial,$(CLIP_POWER_TRIALS),--trial $(trial)=$(CLIP_POWER_DIR)/$(trial))

# Sign-off's own figures of a trial, from a copy of the CLIP configuration that
# names the trial's DEF: the frozen check of the clock trial, the power of the
# flavours trial.
define CLIP_POWER_CONFIG
$(CLIP_POWER_DIR)/$(1)/config.toml: $(CLIP_CONFIG)
	@sed 's#^def = "$(CLIP_FINAL).def"#def = "$(CLIP_POWER_DIR)/$(1)/final.def"#' $$< > $$@
	@grep -q '^def = "$(CLIP_POWER_DIR)/$(1)/final.def"' $$@ || (echo "$$@ names no trial DEF"; exit 1)
endef
$(foreach trial,$(CLIP_POWER_TRIALS),$(eval $(call CLIP_POWER_CONFIG,$(trial))))

# The clock trial changes the tree, which the frozen check is expected to
# refuse; the target prints sign-off's verdict and does not stop on it.
clip-power-frozen: $(CLIP_POWER_DIR)/clock/config.toml $(CLIP_POWER_DIR)/clock/final.odb
	-taskset -c $(CLIP_POWER_CPUS) signoff run $< --only frozen --out build/signoff/clip-power-clock

clip-power-signoff: $(CLIP_POWER_DIR)/flavours/config.toml $(CLIP_POWER_DIR)/flavours/final.odb
	-taskset -c $(CLIP_POWER_CPUS) signoff run $< --only power --out build/signoff/clip-power-flavours
