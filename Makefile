.DEFAULT_GOAL := all

include tools/tools.mk
include flow/config.mk
include model/model.mk
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

export FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR   ?= build/flow
SYNTH_DIR  := $(FLOW_DIR)/synth
LOG_DIR    := $(FLOW_DIR)/logs
STAMP      := python3 flow/stamp.py
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

include eco/config.mk

export DESIGN_TOP DESIGN_PARAMETERS DESIGN_FILES FLOW_DIR SYNTH_DIR SYNTH_NETLIST
export TECH_LEF SC_LEF MACRO_LEF RC_SETUP TRACKS_SETUP SIGNOFF_HELPER_DIR
export LIB_SLOW LIB_FAST LIB_DRIVER_SLOW LIB_DRIVER_FAST LIB_MACRO SDC_FUNC SDC_SHIFT
export SYNTH_DONT_USE PNR_DONT_USE FLOW_THREADS EQUIV_WALL_S
export DIE_SIZE CORE_UTILIZATION CORE_MARGIN MACRO_HALO MACRO_CHANNEL EAST_STRIP EAST_REGISTER_BAND REGFILE_BOX
export TAP_DISTANCE TAP_CELL SITE PDN_M5_PITCH PDN_M6_PITCH PDN_MESH_PITCH PDN_TOP_PITCH PORT_BUFFER
export PIN_LAYER_HOR PIN_LAYER_VER PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS
export SCAN_CHAINS_CORE SCAN_CHAINS_APB SCAN_CELL_MAP SCAN_GATE_CELL SCAN_BAND ASYNC_INPUTS
export ROUTE_ADJUSTMENTS ROUTE_TIME_LIMIT FILL_CELLS RCX_RULES ECO_ROUNDS
export KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY
export PNR_CTS_ARGS PNR_ROUTE_ARGS PNR_EXTRACT_ARGS PNR_ECO_SCRIPT PNR_ROUTE_CHECK_SCRIPT
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_LEAF_BUFFER CTS_MACRO_BUFFER CTS_MAX_SKEW CTS_SINK_SLEW HOLD_MARGIN SETUP_MARGIN

# Each stage depends on a stamp of its inputs' content and settings, which
# changes only when they do, so a fresh checkout or a touched file rebuilds
# nothing that is already built from the same content.
.DELETE_ON_ERROR:
.PHONY: check-leakage check-leakage-bad read-constraints-bad
.PHONY: all synth floorplan pdn pins global place cts groute route eco gds pictures signoff check-floorplan check-place check-final equiv-final count-hold flow-check ci signoff-function early equiv clean FORCE
all: gds pictures

SETTINGS_SYNTH  = $(DESIGN_PARAMETERS) $(SYNTH_DONT_USE)
SETTINGS_PLAN   = $(DIE_SIZE) $(CORE_UTILIZATION) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_CHANNEL) \
                  $(EAST_STRIP) $(EAST_REGISTER_BAND) $(REGFILE_BOX) $(TAP_DISTANCE) $(TAP_CELL) $(SCAN_CELL_MAP) $(PNR_DONT_USE)
SETTINGS_PDN    = $(PDN_M5_PITCH) $(PDN_M6_PITCH) $(PDN_MESH_PITCH) $(PDN_TOP_PITCH)
SETTINGS_PINS   = $(PIN_LAYER_HOR) $(PIN_LAYER_VER)
SETTINGS_PLACE  = $(PLACE_DENSITY) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SCAN_CHAINS_CORE) \
                  $(SCAN_CHAINS_APB) $(SCAN_GATE_CELL) $(SCAN_BAND) $(ASYNC_INPUTS)
SETTINGS_CTS    = $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_LEAF_BUFFER) $(CTS_MACRO_BUFFER) $(CTS_MAX_SKEW) $(CTS_SINK_SLEW) \
                  $(HOLD_MARGIN) $(SETUP_MARGIN) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
SETTINGS_ROUTE  = $(ROUTE_ADJUSTMENTS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(HOLD_MARGIN) $(SETUP_MARGIN)
SETTINGS_DETAIL = $(ROUTE_ADJUSTMENTS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_TIME_LIMIT) $(FILL_CELLS)
SETTINGS_ECO    = $(SETTINGS_DETAIL) $(ECO_ROUNDS) $(HOLD_MARGIN) $(SETUP_MARGIN)
PNR_COMMON      = flow/libraries.tcl flow/constraints.tcl $(SDC_FUNC)
PNR_CORNERS     = flow/corners.tcl flow/constraints.tcl flow/extract.tcl $(SDC_FUNC)

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(FLOW_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ $(DESIGN_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) -- $(SETTINGS_SYNTH)

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.stamp
	@mkdir -p $(LOG_DIR)
	$(SYNTH_RUN) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	@grep -E 'FLOW-040|PROOF-001' $(LOG_DIR)/1_synth.log || true

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) flow/floorplan.tcl flow/plan.py flow/scan_swap.tcl $(PNR_COMMON) -- $(SETTINGS_PLAN)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 || (tail -20 $(LOG_DIR)/2_floorplan.log; exit 1)

# POWER GRID
pdn: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl -- $(SETTINGS_PDN)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(PNR_RUN) flow/pdn.tcl > $(LOG_DIR)/3_pdn.log 2>&1 || (tail -20 $(LOG_DIR)/3_pdn.log; exit 1)

# PINS
pins: $(FLOW_DIR)/4_pins.odb

$(FLOW_DIR)/pins.stamp: $(FLOW_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/3_pdn.odb flow/pins.tcl -- $(SETTINGS_PINS)

$(FLOW_DIR)/4_pins.odb: $(FLOW_DIR)/pins.stamp
	$(PNR_RUN) flow/pins.tcl > $(LOG_DIR)/4_pins.log 2>&1 || (tail -20 $(LOG_DIR)/4_pins.log; exit 1)

# GLOBAL PLACEMENT AND SCAN CHAINS
global: $(FLOW_DIR)/5_global.odb

$(FLOW_DIR)/global.stamp: $(FLOW_DIR)/4_pins.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/4_pins.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(PNR_COMMON) -- $(SETTINGS_PLACE)

$(FLOW_DIR)/5_global.odb: $(FLOW_DIR)/global.stamp
	$(PNR_RUN) flow/place.tcl > $(LOG_DIR)/5_global.log 2>&1 || (grep 'FLOW CHECK' $(LOG_DIR)/5_global.log; tail -5 $(LOG_DIR)/5_global.log; exit 1)
	@grep 'FLOW CHECK\|scan stitch' $(LOG_DIR)/5_global.log

$(FLOW_DIR)/5_global.def $(FLOW_DIR)/5_global.v: $(FLOW_DIR)/5_global.odb

# DETAILED PLACEMENT
place: $(FLOW_DIR)/6_place.odb

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/5_global.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/5_global.odb flow/detail.tcl $(PNR_COMMON) -- $(SETTINGS_PLACE) $(PORT_BUFFER)

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/place.stamp
	$(PNR_RUN) flow/detail.tcl > $(LOG_DIR)/6_place.log 2>&1 || (tail -20 $(LOG_DIR)/6_place.log; exit 1)
	@cat $(FLOW_DIR)/reports/6_worst_slack.txt $(FLOW_DIR)/reports/6_tns.txt $(FLOW_DIR)/reports/6_area.txt

$(FLOW_DIR)/6_place.def: $(FLOW_DIR)/6_place.odb

# CLOCK TREE
cts: $(FLOW_DIR)/7_cts.odb

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/6_place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/6_place.odb flow/cts.tcl flow/scan_reorder.tcl $(PNR_CORNERS) -- $(SETTINGS_CTS) $(PNR_CTS_ARGS)

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/cts.stamp
	$(PNR_RUN) flow/cts.tcl > $(LOG_DIR)/7_cts.log 2>&1 || (tail -20 $(LOG_DIR)/7_cts.log; exit 1)
	@cat $(FLOW_DIR)/reports/7_worst_slack.txt $(FLOW_DIR)/reports/7_tns.txt $(FLOW_DIR)/reports/7_area.txt

$(FLOW_DIR)/7_cts.def $(FLOW_DIR)/7_cts.v: $(FLOW_DIR)/7_cts.odb

# GLOBAL ROUTE
groute: $(FLOW_DIR)/8_groute.odb

$(FLOW_DIR)/groute.stamp: $(FLOW_DIR)/7_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/7_cts.odb flow/groute.tcl $(PNR_CORNERS) -- $(SETTINGS_ROUTE)

$(FLOW_DIR)/8_groute.odb: $(FLOW_DIR)/groute.stamp
	$(PNR_RUN) flow/groute.tcl > $(LOG_DIR)/8_groute.log 2>&1 || (tail -20 $(LOG_DIR)/8_groute.log; exit 1)
	@cat $(FLOW_DIR)/reports/8_worst_slack.txt $(FLOW_DIR)/reports/8_tns.txt $(FLOW_DIR)/reports/8_area.txt

$(FLOW_DIR)/8_groute.def: $(FLOW_DIR)/8_groute.odb

# DETAILED ROUTE AND FILL
route: $(FLOW_DIR)/9_route.odb

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/8_groute.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/8_groute.odb flow/route.tcl $(PNR_CORNERS) -- $(SETTINGS_DETAIL) $(PNR_ROUTE_ARGS) $(PNR_EXTRACT_ARGS)

$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/route.stamp
	$(PNR_RUN) flow/route.tcl > $(LOG_DIR)/9_route.log 2>&1 || (tail -20 $(LOG_DIR)/9_route.log; exit 1)
	@cat $(FLOW_DIR)/reports/9_worst_slack.txt $(FLOW_DIR)/reports/9_tns.txt

$(FLOW_DIR)/9_route.def $(FLOW_DIR)/9_route.v: $(FLOW_DIR)/9_route.odb

# ECO ON THE ROUTED DESIGN
eco: $(FLOW_DIR)/10_final.odb

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/9_route.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/9_route.odb flow/eco.tcl flow/eco_shift.tcl flow/report.tcl $(PNR_ECO_SCRIPT) \
	  $(PNR_ROUTE_CHECK_SCRIPT) $(PNR_CORNERS) $(SDC_SHIFT) -- $(SETTINGS_ECO) $(PNR_ROUTE_ARGS) $(PNR_EXTRACT_ARGS)

# Rounds in func first, then hold in shift, then the final func reports.
$(FLOW_DIR)/10_final.odb: $(FLOW_DIR)/eco.stamp
	$(PNR_RUN) flow/eco.tcl > $(LOG_DIR)/10_eco.log 2>&1 || (tail -20 $(LOG_DIR)/10_eco.log; exit 1)
	$(PNR_RUN) flow/eco_shift.tcl > $(LOG_DIR)/10_eco_shift.log 2>&1 || (tail -20 $(LOG_DIR)/10_eco_shift.log; exit 1)
	$(PNR_RUN) flow/report.tcl > $(LOG_DIR)/10_report.log 2>&1 || (tail -20 $(LOG_DIR)/10_report.log; exit 1)
	@cat $(FLOW_DIR)/reports/10_worst_slack.txt $(FLOW_DIR)/reports/10_tns.txt $(FLOW_DIR)/reports/10_shift_worst_slack.txt

$(FLOW_DIR)/10_final.def $(FLOW_DIR)/10_final.v: $(FLOW_DIR)/10_final.odb

# GDS
gds: $(FLOW_DIR)/final.gds

# The DEF comes with the database, so the database's date decides.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/10_final.odb flow/gds.py
	$(CPU_PIN) $(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/10_final.def $@ > $(LOG_DIR)/11_gds.log 2>&1 || (tail -20 $(LOG_DIR)/11_gds.log; exit 1)
	@tail -1 $(LOG_DIR)/11_gds.log

# PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

pictures: $(FLOW_DIR)/3_pdn.png $(FLOW_DIR)/6_place.png $(FLOW_DIR)/10_final.png

$(FLOW_DIR)/3_pdn.def: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/3_pdn.png: $(FLOW_DIR)/3_pdn.def flow/picture.tcl flow/picture_view.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_GRID=1 $(PICTURE) > $(LOG_DIR)/3_pdn_picture.log 2>&1
	@test -s $@

$(FLOW_DIR)/6_place.png: $(FLOW_DIR)/6_place.def flow/picture.tcl flow/picture_view.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_GRID=0 $(PICTURE) > $(LOG_DIR)/6_place_picture.log 2>&1
	@test -s $@

$(FLOW_DIR)/10_final.png: $(FLOW_DIR)/10_final.odb flow/picture.tcl flow/picture_view.tcl
	PICTURE_DEF=$(FLOW_DIR)/10_final.def PICTURE_PNG=$@ PICTURE_GRID=0 PICTURE_ROUTES=1 $(PICTURE) > $(LOG_DIR)/10_final_picture.log 2>&1
	@test -s $@

# CHECKS
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk \
                  --limits signoff/lubin_nlec.limits.toml --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)

check-floorplan: $(FLOW_DIR)/5_global.odb
	$(FLOORPLAN_CHECK) --stage placed --def $(FLOW_DIR)/5_global.def > $(FLOW_DIR)/check_floorplan.txt; \
	status=$$?; cat $(FLOW_DIR)/check_floorplan.txt; exit $$status

check-place: $(FLOW_DIR)/6_place.odb
	$(FLOORPLAN_CHECK) --stage placed --def $(FLOW_DIR)/6_place.def > $(FLOW_DIR)/check_place.txt; \
	status=$$?; cat $(FLOW_DIR)/check_place.txt; exit $$status

# The same check on the final, filled layout: fill cells are not counted.
FINAL_DEF ?= $(FLOW_DIR)/10_final.def
FINAL_CHECK_ARGS ?=

check-final: $(FINAL_DEF)
	@mkdir -p $(CHECKS_OUT)
	@$(FLOORPLAN_CHECK) --stage placed --def $(FINAL_DEF) $(FINAL_CHECK_ARGS) > $(CHECKS_OUT)/final.txt; \
	status=$$?; cat $(CHECKS_OUT)/final.txt; \
	if [ $$status = 0 ]; then echo "CHECK final PASS"; else echo "CHECK final FAIL: see $(CHECKS_OUT)/final.txt"; fi; \
	exit $$status

flow-check: global check-floorplan

# CI
# The landing checks: the model and its vectors, the sources and the bench
# with coverage and mutants, the bench of release 1.2 on its patched copy, the
# flow through global placement with its own checks, the early sign-off on
# that layout and the proof of its netlist. Every step runs
# even after one fails, and the last line counts them.
CI_STEPS := model-test model-check signoff-function clip-function flow-check early equiv

ci:
	@passed=0; failed=0; names=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); names="$$names $$step"; fi; \
	done; \
	if [ -n "$$names" ]; then echo "failed steps:$$names"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF
# Every stage to GDS, the leakage ECO and the CLIP ECO on top, the whole
# sign-off of the three layouts side by side, then the project's own checks on
# each, the four-state reset check, the power reports of all three, the
# leakage target of release 1.1 and the leakage figure of release 1.2. Each
# step runs even after one fails, and any failure fails the target.
SIGNOFF_OUT   := build/signoff/lubin_nlec
LEAKAGE_OUT   := build/signoff/lubin_nlec-leakage
SIGNOFF_JOBS  ?= 3
SIGNOFF_CPUS  ?= 0-14
LEAKAGE_CPUS  ?= 0-14
CLIP_CPUS     ?= 0-14
FINAL_CHECKS   = CHECK_NETLIST=$(FLOW_DIR)/10_final.v CHECK_DEF=$(FLOW_DIR)/10_final.def \
                 LATENCY_REPORT=$(SIGNOFF_OUT)/report.json
LEAKAGE_CHECKS = CHECK_NETLIST=$(ECO_DIR)/final.v CHECK_DEF=$(ECO_DIR)/final.def FINAL_DEF=$(ECO_DIR)/final.def \
                 FINAL_CHECK_ARGS=--allow-rvt EQUIV_NETLIST=$(ECO_DIR)/final.v EQUIV_OUT=$(ECO_DIR)/equiv_final \
                 CHECKS_OUT=$(CHECKS_DIR)/leakage LATENCY_REPORT=$(LEAKAGE_OUT)/report.json
SIGNOFF_STEPS := check-final equiv-final check-scan check-slvt check-read-wires check-read-paths check-latency xcheck
LEAKAGE_STEPS := check-final equiv-final check-scan check-slvt check-read-wires check-read-paths check-latency
POWER_RELEASE  = POWER_DIR=build/power/release POWER_DEF=$(FLOW_DIR)/10_final.def \
                 POWER_SPEF_DIR=$(SIGNOFF_OUT)/parasitics POWER_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl
POWER_LEAKAGE  = POWER_DIR=build/power/leakage POWER_DEF=$(ECO_DIR)/final.def \
                 POWER_SPEF_DIR=$(LEAKAGE_OUT)/parasitics POWER_ACTIVITY=$(LEAKAGE_OUT)/activity/activity.tcl
LEAKAGE_MIN_CUT_PCT := 40

# THE THREE SIGN-OFFS
# Each run's process tree is sampled for its peak memory, written beside its
# log and not into it, since the log's last line must be the verdict. One sign-off of the ECO layout peaked at 16.1 GB (run 036), so three
# at once could take the machine's 47 GB if their peaks met: two run side by
# side, on every core, and the third starts when one of them ends. The
# project's checks, some of which read the sign-offs' outputs, start only when
# all three have ended.
SIGNOFF_AT_ONCE ?= 2
SIGNOFF_MEMORY   = python3 scripts/memory_peak.py --interval 5

.PHONY: signoff-release signoff-leakage signoff-clip

signoff-release:
	@mkdir -p $(SIGNOFF_OUT)
	-@taskset -c $(SIGNOFF_CPUS) $(SIGNOFF_MEMORY) --label lubin_nlec --out $(SIGNOFF_OUT).memory \
	  signoff run signoff/lubin_nlec.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) > $(SIGNOFF_OUT).log 2>&1

signoff-leakage:
	@mkdir -p $(LEAKAGE_OUT)
	-@taskset -c $(LEAKAGE_CPUS) $(SIGNOFF_MEMORY) --label lubin_nlec-leakage --out $(LEAKAGE_OUT).memory \
	  signoff run signoff/lubin_nlec_leakage.toml --out $(LEAKAGE_OUT) -j $(SIGNOFF_JOBS) > $(LEAKAGE_OUT).log 2>&1

signoff-clip:
	@mkdir -p $(CLIP_OUT)
	-@taskset -c $(CLIP_CPUS) $(SIGNOFF_MEMORY) --label lubin_nlec-clip --out $(CLIP_OUT).memory \
	  signoff run $(CLIP_CONFIG) --out $(CLIP_OUT) -j $(SIGNOFF_JOBS) > $(CLIP_OUT).log 2>&1

# Only SIGNOFF PASS passes: an OPEN verdict, with items pending, fails too.
signoff: gds eco-leakage clip-eco clip-reference clip-hints
	@$(MAKE) --no-print-directory -j $(SIGNOFF_AT_ONCE) signoff-release signoff-clip signoff-leakage; failed=""; \
	for log in $(SIGNOFF_OUT).log $(LEAKAGE_OUT).log $(CLIP_OUT).log; do \
	  grep -v '^  pass' $$log | tail -40; \
	  tail -1 $$log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff:$$log"; \
	done; \
	cat $(SIGNOFF_OUT).memory $(LEAKAGE_OUT).memory $(CLIP_OUT).memory; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(FINAL_CHECKS) || failed="$$failed $$step"; \
	done; \
	for step in $(LEAKAGE_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(LEAKAGE_CHECKS) || failed="$$failed leakage:$$step"; \
	done; \
	for step in $(CLIP_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(CLIP_CHECKS) || failed="$$failed clip:$$step"; \
	done; \
	$(MAKE) --no-print-directory power-report $(POWER_RELEASE) POWER_CPUS=0-3 > build/power-release.log 2>&1 & \
	$(MAKE) --no-print-directory power-report $(POWER_LEAKAGE) POWER_CPUS=4-7 > build/power-leakage.log 2>&1 & \
	$(MAKE) --no-print-directory power-report $(POWER_CLIP) POWER_CPUS=8-11 > build/power-clip.log 2>&1 & \
	wait; \
	for log in build/power-release.log build/power-leakage.log build/power-clip.log; do \
	  cat $$log; grep -q '^CHECK power-report PASS' $$log || failed="$$failed power-report:$$log"; \
	done; \
	$(MAKE) --no-print-directory check-leakage || failed="$$failed check-leakage"; \
	$(MAKE) --no-print-directory clip-leakage || failed="$$failed clip-leakage"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off and project checks passed"

# LEAKAGE TARGET
# The ECO's cell leakage at SS against the release's, from the two power reports.
check-leakage:
	@python3 scripts/check_leakage.py --before build/power/release/power.json --after build/power/leakage/power.json \
	  --min-cut-pct $(LEAKAGE_MIN_CUT_PCT)

# The same reports given twice must fail, since nothing is saved.
check-leakage-bad:
	@! python3 scripts/check_leakage.py --before build/power/release/power.json --after build/power/release/power.json \
	  --min-cut-pct $(LEAKAGE_MIN_CUT_PCT)
	@echo "check-leakage-bad: the check fails on a layout that saves nothing, as it must"

signoff-function:
	signoff run signoff/lubin_nlec.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

early: $(FLOW_DIR)/5_global.odb
	signoff run signoff/lubin_nlec.toml --early $(FLOW_DIR)/5_global.def

equiv: $(FLOW_DIR)/5_global.odb
	$(CPU_PIN) $(EQUIV_SCRIPT) $(FLOW_DIR)/5_global.v $(FLOW_DIR)/equiv > $(LOG_DIR)/equiv.log 2>&1 || (tail -5 $(LOG_DIR)/equiv.log; exit 1)
	@tail -1 $(LOG_DIR)/equiv.log

# Hold buffers of the final netlist, by where their chains end.
count-hold: $(FLOW_DIR)/10_final.v
	@python3 scripts/count_hold.py --netlist $(FLOW_DIR)/10_final.v --lef $(SC_LEF) $(MACRO_LEF)

# The same proof on the final netlist, with its tree, repair buffers and
# stitched chains.
EQUIV_NETLIST ?= $(FLOW_DIR)/10_final.v
EQUIV_OUT     ?= $(FLOW_DIR)/equiv_final

equiv-final: $(EQUIV_NETLIST)
	@$(CPU_PIN) $(EQUIV_SCRIPT) $(EQUIV_NETLIST) $(EQUIV_OUT) > $(EQUIV_OUT).log 2>&1; status=$$?; \
	verdict=$$(grep -o 'Verdict: .*' $(EQUIV_OUT).log | tail -1 | cut -c1-160); \
	if [ $$status = 0 ]; then echo "CHECK equiv-final PASS: $$verdict"; \
	else echo "CHECK equiv-final FAIL: ended with $$status, $${verdict:-no verdict}; see $(EQUIV_OUT).log"; fi; \
	exit $$status

# The constraint reader must stop on a file that defines no clock, also in a
# plain OpenROAD session.
read-constraints-bad:
	@! openroad -no_init -no_splash -exit tests/cases/flow/read_constraints.tcl > $(LOG_DIR)/read_constraints_bad.log 2>&1
	@grep -m 1 'defines no clock' $(LOG_DIR)/read_constraints_bad.log
	@echo "read-constraints-bad: the reader stops on a file without a clock, as it must"

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# HAND-OFF VIEWS
include flow/handoff.mk

# LEAKAGE ECO AND POWER REPORTS
include eco/leakage.mk
include eco/clip.mk
include eco/clip_layout.mk
include eco/clip_reference.mk
include eco/clip_signoff.mk
include eco/clip_power.mk
include flow/power.mk
