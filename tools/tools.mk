# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(CPU_PIN) $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REF      = $(SYNTH) ref --top $(DESIGN_TOP) $(foreach p,$(DESIGN_PARAMETERS),-G $(p))

# PLACE AND ROUTE
PNR           := laypnr
PNR_RUN        = $(CPU_PIN) $(PNR) -exit -no_init -no_splash -threads $(FLOW_THREADS)
# Options and commands of the layout tool's own, beyond OpenROAD's: the tree's
# skew bound and sink slew aim, the router's time limit, exact pricing of every
# net in extraction, the loop of repair and routing on extracted wires, and the
# router's check-only pass. Without -exact the extractor prices only the nets
# near the worst slack exactly, and the rest to within 2 to 5%.
PNR_CTS_ARGS   = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_SINK_SLEW)
PNR_ROUTE_ARGS = -droute_time_limit $(ROUTE_TIME_LIMIT)
PNR_EXTRACT_ARGS = -exact
PNR_ECO_SCRIPT := tools/eco_rounds.tcl
PNR_ROUTE_CHECK_SCRIPT := tools/route_check.tcl
# The CLIP ECO mends its new logic with the tool's loop of repair and routing,
# the start cells held.
PNR_CLIP_REPAIR_SCRIPT := tools/clip_repair.tcl

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_SCRIPT  := tools/equiv.sh
EQUIV_WALL_S  ?= 3000
# A threshold swap on the routed design can leave RVT cells in the final
# netlist, so the proof reads the slow RVT libraries beside LIB_SLOW.
export EQUIV_LIBS = $(LIB_SLOW) $(call corner_libs,RVT,SS)
export EQUIV_FILES EQUIV_HINTS
# The CLIP ECO layout keeps the release's logic outside the changed cones, so
# its proof reads the release synthesis's stages with those cones merged in
# from the patched synthesis's (make clip-hints).
EQUIV_CLIP_HINTS = $(CLIP_HINTS)

# SIMULATION
SIM           := poppy

# CPU PINNING
# Every tool gets the same cores, so that thread counts and run times repeat.
FLOW_THREADS  ?= 8
FLOW_CPUS     ?= 0-7
CPU_PIN        = taskset -c $(FLOW_CPUS)
