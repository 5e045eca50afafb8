# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(CPU_PIN) $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REF      = $(SYNTH) ref --top $(DESIGN_TOP) $(foreach p,$(DESIGN_PARAMETERS),-G $(p))

# PLACE AND ROUTE
PNR           := laypnr
PNR_RUN        = $(CPU_PIN) $(PNR) -exit -no_init -no_splash -threads $(FLOW_THREADS)

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_SCRIPT  := tools/equiv.sh
EQUIV_WALL_S  ?= 3000

# SIMULATION
SIM           := poppy

# CPU PINNING
# Every tool gets the same cores, so that thread counts and run times repeat.
FLOW_THREADS  ?= 8
FLOW_CPUS     ?= 0-7
CPU_PIN        = taskset -c $(FLOW_CPUS)
