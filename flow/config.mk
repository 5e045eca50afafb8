# DESIGN
DESIGN_TOP        := lubin_nlec
LANES             ?= 4
DESIGN_PARAMETERS := LANES=$(LANES)
# The RTL is design.json's list, so that synthesis, the proof and sign-off
# read the same files; without it every file of rtl/, packages first.
DESIGN_FILES      ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# KIT
KIT_DIR           := $(FLOW_HOME)/platforms/asap7
KIT_LIB           := $(KIT_DIR)/lib/NLDM
TECH_LEF          := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF            := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                     $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_LEF         := $(KIT_DIR)/lef/fakeram7_256x32.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef
RC_SETUP          := $(KIT_DIR)/setRC.tcl
TRACKS_SETUP      := $(KIT_DIR)/openRoad/make_tracks.tcl
SIGNOFF_HELPER_DIR := /opt/signoff

define corner_libs
$(KIT_LIB)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
$(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
$(KIT_LIB)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
$(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
endef

LIB_SLOW          := $(call corner_libs,LVT,SS) $(call corner_libs,SLVT,SS)
LIB_FAST          := $(call corner_libs,LVT,FF) $(call corner_libs,SLVT,FF)
LIB_DRIVER_SLOW   := $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
LIB_DRIVER_FAST   := $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
LIB_MACRO         := $(KIT_LIB)/fakeram7_256x32.lib $(KIT_LIB)/fakeregfile_64x64.lib

# CONSTRAINTS
SDC_FUNC          := constraints/func.sdc
SDC_SHIFT         := constraints/shift.sdc

# SYNTHESIS
# DFFHQx4 and the asynchronous-reset flop have no scan twin, and latches have no
# place in this design. The smallest drive strengths crowd the pins.
SYNTH_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# FLOORPLAN
# The outline is fixed: 480 x 0.432 by 64 x 2.16 um, 3:2 east-west. The core
# inside the margin is 3,760 sites by 496 rows. CORE_UTILIZATION is the
# starting utilization that the floorplan check holds the core to.
DIE_SIZE          := 207.36 138.24
CORE_MARGIN       := 2.16
CORE_UTILIZATION  := 52
MACRO_HALO        := 3.0
MACRO_CHANNEL     := 10.0
EAST_STRIP        := 12.0
EAST_REGISTER_BAND := 4.32
REGFILE_BOX       := 28 20
TAP_DISTANCE      := 25
TAP_CELL          := TAPCELL_ASAP7_75t_L
SITE              := asap7sc7p5t

# POWER GRID
PDN_M5_PITCH      := 5.4
PDN_M6_PITCH      := 5.4
PDN_MESH_PITCH    := 20.0
PDN_TOP_PITCH     := 6.4

# PINS
PIN_LAYER_HOR     := M4
PIN_LAYER_VER     := M5

# PLACEMENT
PORT_BUFFER       := BUFx4_ASAP7_75t_L
PLACE_DENSITY     := 0.62
PNR_DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R
SIGNAL_LAYERS     := M2-M7
CLOCK_LAYERS      := M4-M7

# SCAN
SCAN_CHAINS_CORE  := 3
SCAN_CHAINS_APB   := 1
SCAN_CELL_MAP     := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SCAN_GATE_CELL    := AND2x2_ASAP7_75t_L
SCAN_BAND         := 10.8
ASYNC_INPUTS      := rst_n presetn

# CLOCK TREE
# LVT buffers like the registers. The skew bound leaves room under the 5% port
# window; the sink slew aim keeps the typical corner under the 60 ps limit.
CTS_BUFFERS       := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER   := BUFx12f_ASAP7_75t_L
CTS_LEAF_BUFFER   := BUFx4_ASAP7_75t_L
CTS_MACRO_BUFFER  := BUFx6f_ASAP7_75t_L
CTS_MAX_SKEW      := 40
CTS_SINK_SLEW     := 70
HOLD_MARGIN       := 5
# Setup repair aims 40 ps past zero, because the routed and extracted wires
# take back some of what it gains on estimates (run 016).
SETUP_MARGIN      := 40

# ROUTING
ROUTE_ADJUSTMENTS := M2 0.4 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
ROUTE_TIME_LIMIT  := 4200
FILL_CELLS        := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
RCX_RULES         := $(KIT_DIR)/rcx_patterns.rules

# GDS
# The macros are abstracts with no layout of their own.
PYTHON_EXE        ?= python3
KLAYOUT_TECH      := $(KIT_DIR)/KLayout/asap7.lyt
CELL_GDS          := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                     $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
GDS_ALLOW_EMPTY   := fakeram fakeregfile

# ECO
ECO_ROUNDS        := 3
