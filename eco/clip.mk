# RELEASE 1.2: OUTPUT CLIP STATUS
# The frozen sources stay as they are, so that make still rebuilds releases 1.0
# and 1.1. The patches in eco/clip/ are applied to a copy under build/clip/src,
# whose design.json names the copy; the patched RTL is synthesized with the
# project's synthesis script into build/clip/synth.
CLIP_DIR      := build/clip
CLIP_SRC      := $(CLIP_DIR)/src
CLIP_PATCHES  := $(sort $(wildcard eco/clip/*.patch))
CLIP_SOURCES  := $(DESIGN_FILES) design.json $(wildcard tb/*.sv tb/*.svh model/*.py tests/xcheck/*.sv)
CLIP_FILES     = $(addprefix $(CLIP_SRC)/,$(DESIGN_FILES))
CLIP_SYNTH    := $(CLIP_DIR)/synth
CLIP_NETLIST  := $(CLIP_SYNTH)/$(DESIGN_TOP).v
CLIP_LOGS     := $(CLIP_DIR)/logs

.PHONY: clip-src clip-synth

clip-src: $(CLIP_SRC)/design.json

$(CLIP_DIR)/src.stamp: FORCE
	@mkdir -p $(CLIP_LOGS)
	@$(STAMP) $@ $(CLIP_SOURCES) $(CLIP_PATCHES) eco/clip/copy.py

# The copy's cases are written by its own, patched model.
$(CLIP_SRC)/design.json: $(CLIP_DIR)/src.stamp
	python3 eco/clip/copy.py --out $(CLIP_SRC) --generate $(CLIP_PATCHES) > $(CLIP_LOGS)/0_copy.log 2>&1 \
	  || (cat $(CLIP_LOGS)/0_copy.log; exit 1)
	@tail -1 $(CLIP_LOGS)/0_copy.log

# SYNTHESIS OF THE PATCHED RTL
# The operators are built as the release's synthesis built them, where they
# are unchanged. Without that, the new netlist's multipliers take other forms,
# and the proof of the ECO layout against it leaves them undecided.
CLIP_LIKE     := $(SYNTH_DIR)/choices.txt

clip-synth: $(CLIP_NETLIST)

$(CLIP_LIKE): $(SYNTH_NETLIST)

$(CLIP_DIR)/synth.stamp: $(CLIP_SRC)/design.json $(CLIP_LIKE) FORCE
	@$(STAMP) $@ $(CLIP_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(CLIP_LIKE) -- $(SETTINGS_SYNTH)

$(CLIP_NETLIST): $(CLIP_DIR)/synth.stamp
	SYNTH_LIKE=$(CLIP_LIKE) DESIGN_FILES="$(CLIP_FILES)" SYNTH_DIR=$(CLIP_SYNTH) $(SYNTH_RUN) > $(CLIP_LOGS)/1_synth.log 2>&1 \
	  || (tail -20 $(CLIP_LOGS)/1_synth.log; exit 1)
	@grep -h 'FLOW-063' $(CLIP_LOGS)/1_synth.log
