# RELEASE 1.2 LAYOUT
# The CLIP cones go into the release 1.1 routed database. Each stage keeps its
# database, and a stamp of its inputs decides whether it runs again.
export CLIP_ECO_DIR CLIP_START CLIP_START_SPEF CLIP_WIRE_COST CLIP_SPLIT_LOADS CLIP_SPLIT_SLACK CLIP_SPLIT_BUFFER CLIP_START_CHAINS CLIP_PATCH CLIP_LIB_SLOW CLIP_LIB_FAST
export PNR_CLIP_REPAIR_SCRIPT CLIP_REPAIR_ROUNDS CLIP_SETUP_MARGIN CLIP_SETUP_TARGET CLIP_BAR_SLVT CLIP_BAR_LVT CLIP_FINAL CLIP_SPEF CLIP_FILL_CELLS CLIP_PICTURE
export CLIP_ROUTED CLIP_BUFFERS_DECISIONS CLIP_UNBUFFER_DIR

CLIP_ECO_DIR      := $(CLIP_DIR)/eco
CLIP_ECO_LOGS     := $(CLIP_ECO_DIR)/logs
CLIP_START        := $(ECO_DIR)/final.odb
CLIP_START_V      := $(ECO_DIR)/final.v
CLIP_START_SPEF   := $(ECO_DIR)/start.spef
CLIP_START_CHAINS := $(FLOW_DIR)/scan_chains.txt
CLIP_PATCH        := $(CLIP_ECO_DIR)/patch.txt
CLIP_ROUTED       := $(CLIP_ECO_DIR)/2_route
CLIP_FINAL        := $(CLIP_DIR)/final
CLIP_SPEF         := $(CLIP_ECO_DIR)/final.spef
CLIP_PICTURE      := $(CLIP_ECO_DIR)/region.png
CLIP_LIB_SLOW     := $(ECO_LIB_SLOW)
CLIP_LIB_FAST     := $(ECO_LIB_FAST)
CLIP_LIBERTY      := $(ECO_LIB_SLOW) $(LIB_MACRO)

# CONE COMPARISON
# The registers that the change may touch are proved, not only simulated,
# because random patterns seldom hit the new address decode. The other
# modules only gained unread outputs.
CLIP_PROVE        := u_apb.* u_bridge.* u_config.* u_synthesis.out_*
CLIP_EXPECT       := u_config.clip* u_synthesis.out_clip u_bridge.request_data[16] u_bridge.cfg_wdata[16] \
                     u_bridge.rdata[* u_apb.access u_apb.pready u_apb.pslverr
CLIP_CLOCKS       := u_config.clip*=u_config.errors[0] u_synthesis.out_clip=u_synthesis.out_valid \
                     u_bridge.request_data[16]=u_bridge.request_data[15] u_bridge.cfg_wdata[16]=u_bridge.cfg_wdata[15]
# Release registers that the patched synthesis leaves out, which stay in the
# layout. There are none since the RTL keeps no bit of the step unit's level
# that cannot reach the table index.
CLIP_DROPPED      :=
CLIP_CONES_ARGS    = --liberty $(CLIP_LIBERTY) --prove $(CLIP_PROVE) --prove-readers --expect $(CLIP_EXPECT) --dropped $(CLIP_DROPPED)
CLIP_CONES         = $(CPU_PIN) python3 eco/clip/cones.py --release $(CLIP_START_V) $(CLIP_CONES_ARGS)

# New cells drop a flavour by the leakage ECO's first bars, in ps at SS in
# func, as long as their paths keep the target.
CLIP_BAR_SLVT     := $(firstword $(ECO_BARS_SLVT))
CLIP_BAR_LVT      := $(firstword $(ECO_BARS_LVT))
CLIP_SETUP_TARGET := $(ECO_SETUP_TARGET)

# Price of distance when a new pin picks one of several equal release nets,
# in ps per um of Manhattan distance to their driver.
CLIP_WIRE_COST    := 0.5

# The new read mux takes up to 27 pins on one select line of the release's
# own mux. A release net with this many new pins or more, or with less setup
# slack (ps) than the bar, drives them through a new buffer, so that the
# release's paths through it keep their delay.
CLIP_SPLIT_LOADS  := 3
CLIP_SPLIT_SLACK  := 80
CLIP_SPLIT_BUFFER := BUFx4f_ASAP7_75t_L

# Repair of the new logic on the router's extraction, which reads setup about
# 10 ps worse than sign-off's on these paths. Start cells stay as they are.
CLIP_REPAIR_ROUNDS := 3
CLIP_SETUP_MARGIN  := 10

# The leakage ECO left RVT cells beside the gaps, and a gap takes a filler of
# its neighbours' threshold.
CLIP_FILL_CELLS   := $(FILL_CELLS) FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

SETTINGS_CLIP      = $(CLIP_PROVE) $(CLIP_EXPECT) $(CLIP_CLOCKS) $(CLIP_DROPPED)
SETTINGS_CLIP_ECO  = $(SETTINGS_DETAIL) $(CLIP_WIRE_COST) $(CLIP_SPLIT_LOADS) $(CLIP_SPLIT_SLACK) $(CLIP_SPLIT_BUFFER) $(CLIP_FILL_CELLS) $(SCAN_CELL_MAP) $(CLIP_BAR_SLVT) $(CLIP_BAR_LVT) $(CLIP_SETUP_TARGET) $(HOLD_MARGIN) $(CLIP_REPAIR_ROUNDS) $(CLIP_SETUP_MARGIN)

.PHONY: clip-eco clip-cones clip-cones-fail clip-eco-report
clip-eco: $(CLIP_FINAL).gds clip-eco-report $(CLIP_PICTURE)

# CONES
clip-cones: $(CLIP_PATCH)

$(CLIP_ECO_DIR)/cones.stamp: $(CLIP_NETLIST) FORCE
	@mkdir -p $(CLIP_ECO_LOGS)
	@$(STAMP) $@ $(CLIP_START_V) $(CLIP_NETLIST) eco/clip/cones.py scripts/netlist.py -- $(SETTINGS_CLIP) $(CLIP_LIBERTY)

$(CLIP_PATCH): $(CLIP_ECO_DIR)/cones.stamp
	$(CLIP_CONES) --patched $(CLIP_NETLIST) --clock $(CLIP_CLOCKS) --out $(CLIP_ECO_DIR) \
	  > $(CLIP_ECO_LOGS)/1_cones.log 2>&1 || (tail -20 $(CLIP_ECO_LOGS)/1_cones.log; exit 1)
	@grep -v '^cones: \(new\|changed\) ' $(CLIP_ECO_LOGS)/1_cones.log

# The comparison must name the register behind a gate that differs: the
# release netlist against itself, with the output of the gate before one
# frame register's D inverted, has to stop with that register.
CLIP_FAIL_REGISTER := u_frame.rx_q_port[9]

clip-cones-fail: $(CLIP_ECO_DIR)/cones.stamp
	@mkdir -p $(CLIP_ECO_DIR)/fail
	@if $(CLIP_CONES) --patched $(CLIP_START_V) --mutate '$(CLIP_FAIL_REGISTER)' --out $(CLIP_ECO_DIR)/fail \
	  > $(CLIP_ECO_DIR)/fail/cones.log 2>&1; then \
	  echo "clip-cones-fail: the comparison passed a changed gate"; exit 1; \
	fi
	@tail -1 $(CLIP_ECO_DIR)/fail/cones.log
	@grep -qF '$(CLIP_FAIL_REGISTER)' $(CLIP_ECO_DIR)/fail/cones.log

# INSERTION, PLACEMENT AND GLOBAL ROUTE
$(CLIP_ECO_DIR)/place.stamp: $(CLIP_PATCH) FORCE
	@$(STAMP) $@ $(CLIP_START) $(CLIP_START_SPEF) $(CLIP_START_CHAINS) $(CLIP_PATCH) eco/clip/eco.tcl eco/clip/sites.tcl flow/constraints.tcl $(SDC_FUNC) \
	  -- $(SETTINGS_CLIP_ECO)

$(CLIP_ECO_DIR)/1_place.odb: $(CLIP_ECO_DIR)/place.stamp
	$(PNR_RUN) eco/clip/eco.tcl > $(CLIP_ECO_LOGS)/2_place.log 2>&1 || (tail -20 $(CLIP_ECO_LOGS)/2_place.log; exit 1)
	@grep '^clip eco' $(CLIP_ECO_LOGS)/2_place.log

# DETAILED ROUTE, FILL, FLAVOURS AND REPAIR
$(CLIP_ECO_DIR)/route.stamp: $(CLIP_ECO_DIR)/1_place.odb FORCE
	@$(STAMP) $@ $(CLIP_ECO_DIR)/1_place.odb eco/clip/route.tcl eco/clip/sites.tcl $(PNR_CLIP_REPAIR_SCRIPT) flow/constraints.tcl $(SDC_FUNC) \
	  -- $(SETTINGS_CLIP_ECO) $(PNR_ROUTE_ARGS) $(PNR_EXTRACT_ARGS)

$(CLIP_ROUTED).odb: $(CLIP_ECO_DIR)/route.stamp
	$(PNR_RUN) eco/clip/route.tcl > $(CLIP_ECO_LOGS)/3_route.log 2>&1 || (tail -20 $(CLIP_ECO_LOGS)/3_route.log; exit 1)
	@grep '^clip eco' $(CLIP_ECO_LOGS)/3_route.log

$(CLIP_ROUTED).def $(CLIP_ROUTED).v: $(CLIP_ROUTED).odb

# REPAIR BUFFERS ON RELEASE NETS
# The repair buffers some release nets that carry no new load. Each such
# buffer is timed with and without itself on sign-off's extraction of the
# routed layout, and one that repaired nothing and takes slack from the worse
# path at it is taken out again (eco/clip/buffers.tcl).
CLIP_ROUTED_SPEF       := $(CLIP_ECO_DIR)/route_kit.spef
CLIP_BUFFERS_DECISIONS := $(CLIP_ECO_DIR)/buffers.tsv
CLIP_BUFFERS_REPORT    := $(CLIP_ECO_DIR)/buffers.txt
CLIP_UNBUFFER_DIR      := $(CLIP_ECO_DIR)

$(CLIP_ROUTED_SPEF): $(CLIP_ROUTED).odb flow/extract_kit.tcl
	EXTRACT_DEF=$(CLIP_ROUTED).def EXTRACT_SPEF=$@ $(CPU_PIN) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract_kit.tcl \
	  > $(CLIP_ECO_LOGS)/4_extract_route.log 2>&1 || (tail -20 $(CLIP_ECO_LOGS)/4_extract_route.log; exit 1)

$(CLIP_BUFFERS_DECISIONS): $(CLIP_ROUTED_SPEF) eco/clip/buffers.tcl
	CLIP_BUFFERS='$(CLIP_BUFFERS)' CLIP_BUFFERS_LAYOUT=$(CLIP_ROUTED) CLIP_BUFFERS_CELLS=$(CLIP_ECO_DIR)/route_cells.tsv \
	  CLIP_BUFFERS_SPEF=$(CLIP_ROUTED_SPEF) CLIP_BUFFERS_REPORT=$(CLIP_BUFFERS_REPORT) CLIP_BUFFERS_DECISIONS=$@ \
	  $(CPU_PIN) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/clip/buffers.tcl > $(CLIP_ECO_LOGS)/5_buffers.log 2>&1 \
	  || (rm -f $@; tail -5 $(CLIP_ECO_LOGS)/5_buffers.log; exit 1)
	@grep '^clip buffer' $(CLIP_ECO_LOGS)/5_buffers.log

$(CLIP_ECO_DIR)/unbuffer.stamp: $(CLIP_BUFFERS_DECISIONS) FORCE
	@$(STAMP) $@ $(CLIP_ROUTED).odb $(CLIP_BUFFERS_DECISIONS) eco/clip/unbuffer.tcl eco/clip/sites.tcl flow/constraints.tcl $(SDC_FUNC) \
	  -- $(SETTINGS_CLIP_ECO) $(PNR_ROUTE_ARGS) $(PNR_EXTRACT_ARGS)

$(CLIP_FINAL).odb: $(CLIP_ECO_DIR)/unbuffer.stamp
	$(PNR_RUN) eco/clip/unbuffer.tcl > $(CLIP_ECO_LOGS)/6_unbuffer.log 2>&1 || (tail -20 $(CLIP_ECO_LOGS)/6_unbuffer.log; exit 1)
	@grep '^clip eco' $(CLIP_ECO_LOGS)/6_unbuffer.log

$(CLIP_FINAL).def $(CLIP_FINAL).v: $(CLIP_FINAL).odb

# The removal must stop on a decision that its own figures do not bear out:
# a copy of the decisions that marks for removal a buffer that repaired a path.
CLIP_UNBUFFER_BAD := $(CLIP_ECO_DIR)/unbuffer-bad

.PHONY: clip-buffers clip-unbuffer-bad
clip-buffers: $(CLIP_BUFFERS_DECISIONS)

clip-unbuffer-bad: $(CLIP_BUFFERS_DECISIONS)
	@mkdir -p $(CLIP_UNBUFFER_BAD)
	@name=$$(awk -F'\t' '$$2 == "keep" && $$8 ~ /^repaired/ { print $$1; exit }' $(CLIP_BUFFERS_DECISIONS)); \
	test -n "$$name" || { echo "CHECK clip-unbuffer-bad FAIL: no buffer that repaired a path to mark"; exit 1; }; \
	awk -F'\t' -v OFS='\t' -v name=$$name '$$1 == name { $$2 = "remove" } { print }' $(CLIP_BUFFERS_DECISIONS) > $(CLIP_UNBUFFER_BAD)/buffers.tsv; \
	if CLIP_BUFFERS_DECISIONS=$(CLIP_UNBUFFER_BAD)/buffers.tsv CLIP_UNBUFFER_DIR=$(CLIP_UNBUFFER_BAD) CLIP_FINAL=$(CLIP_UNBUFFER_BAD)/final \
	  $(PNR_RUN) eco/clip/unbuffer.tcl > $(CLIP_UNBUFFER_BAD)/unbuffer.log 2>&1; then \
	  echo "CHECK clip-unbuffer-bad FAIL: the removal took out $$name, which repaired a path"; exit 1; fi; \
	grep -q "$$name is marked for removal, but its figures keep it" $(CLIP_UNBUFFER_BAD)/unbuffer.log \
	  || { echo "CHECK clip-unbuffer-bad FAIL: see $(CLIP_UNBUFFER_BAD)/unbuffer.log"; exit 1; }; \
	echo "CHECK clip-unbuffer-bad PASS: the removal stopped on $$name, marked for removal after it repaired a path"

# GDS
$(CLIP_FINAL).gds: $(CLIP_FINAL).odb flow/gds.py
	$(CPU_PIN) $(PYTHON_EXE) flow/gds.py $(CLIP_FINAL).def $@ > $(CLIP_ECO_LOGS)/7_gds.log 2>&1 || (tail -20 $(CLIP_ECO_LOGS)/7_gds.log; exit 1)
	@tail -1 $(CLIP_ECO_LOGS)/7_gds.log

# TIMING OF BOTH MODES ON SIGN-OFF'S EXTRACTION
$(CLIP_SPEF): $(CLIP_FINAL).odb flow/extract_kit.tcl
	EXTRACT_DEF=$(CLIP_FINAL).def EXTRACT_SPEF=$@ $(CPU_PIN) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract_kit.tcl \
	  > $(CLIP_ECO_LOGS)/8_extract.log 2>&1 || (tail -20 $(CLIP_ECO_LOGS)/8_extract.log; exit 1)

$(CLIP_ECO_DIR)/reports/%.txt: $(CLIP_SPEF) eco/clip/report.tcl
	@mkdir -p $(@D)
	ECO_MODE=$* ECO_SDC=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) $(PNR_RUN) eco/clip/report.tcl \
	  > $(CLIP_ECO_LOGS)/9_report_$*.log 2>&1 || (tail -20 $(CLIP_ECO_LOGS)/9_report_$*.log; exit 1)

clip-eco-report: $(CLIP_ECO_DIR)/reports/func.txt $(CLIP_ECO_DIR)/reports/shift.txt clip-removed
	@cat $(filter %.txt,$^)

# The cells that the ECO removes must be the ones that sign-off's frozen check
# is told of, and the ECO may leave no new cell without a load. A copy of the
# configuration without one of the names must fail.
CLIP_REMOVED = python3 eco/clip/removed.py --removed $(CLIP_ECO_DIR)/removed_cells.txt --unbuffered $(CLIP_UNBUFFER_DIR)/unbuffered.txt \
               --start $(CLIP_START_V) \
               --final $(CLIP_FINAL).v --liberty $(CLIP_LIBERTY)

.PHONY: clip-removed clip-removed-bad
clip-removed: $(CLIP_FINAL).odb
	@$(CLIP_REMOVED) --config $(CLIP_CONFIG)

clip-removed-bad: $(CLIP_FINAL).odb
	@mkdir -p $(CLIP_ECO_DIR)/bad
	@name=$$(head -1 $(CLIP_ECO_DIR)/removed_cells.txt | cut -d' ' -f1); \
	sed "s/\"$$name\", //" $(CLIP_CONFIG) > $(CLIP_ECO_DIR)/bad/config.toml; \
	if $(CLIP_REMOVED) --config $(CLIP_ECO_DIR)/bad/config.toml > $(CLIP_ECO_DIR)/bad/removed.log 2>&1; then \
	  echo "CHECK clip-removed-bad FAIL: a removed cell that is not excepted passed"; exit 1; fi; \
	grep -q "removed but not excepted: $$name" $(CLIP_ECO_DIR)/bad/removed.log \
	  || { echo "CHECK clip-removed-bad FAIL: see $(CLIP_ECO_DIR)/bad/removed.log"; exit 1; }; \
	echo "CHECK clip-removed-bad PASS: $$(cat $(CLIP_ECO_DIR)/bad/removed.log | cut -c1-120)"

# PICTURE OF THE TOUCHED REGION
$(CLIP_PICTURE): $(CLIP_FINAL).odb eco/clip/picture.tcl eco/clip/picture_view.tcl
	QT_QPA_PLATFORM=offscreen $(CPU_PIN) openroad -no_init -no_splash -exit eco/clip/picture.tcl \
	  > $(CLIP_ECO_LOGS)/10_picture.log 2>&1 || (tail -20 $(CLIP_ECO_LOGS)/10_picture.log; exit 1)
	@grep '^picture' $(CLIP_ECO_LOGS)/10_picture.log
