# UNIT SIZES
# Cells, registers and area of every unit of the final synthesis. Synthesis
# runs again with every module kept, under the flow's register policy and under
# the free one, and the script pairs the first run's cells with the final
# netlist's before it counts them by unit.
SIZING_DIR     := build/sizing
SIZING_CPUS    ?= 12-14
SIZING_THREADS ?= 3
SIZING_SCRIPT  := tools/unit_sizes.tcl
SIZING_RUN      = FLOW_THREADS=$(SIZING_THREADS) taskset -c $(SIZING_CPUS) $(SYNTH) $(SIZING_SCRIPT)

.PHONY: unit-sizes

unit-sizes:
	@test -f $(SYNTH_NETLIST) -a -f $(SYNTH_DIR)/cells.txt || { echo "unit-sizes: no final synthesis in $(SYNTH_DIR)"; exit 1; }
	@mkdir -p $(SIZING_DIR)
	$(SIZING_RUN) $(SIZING_DIR)/keep keep > $(SIZING_DIR)/keep.log 2>&1 || (tail -20 $(SIZING_DIR)/keep.log; exit 1)
	$(SIZING_RUN) $(SIZING_DIR)/free free > $(SIZING_DIR)/free.log 2>&1 || (tail -20 $(SIZING_DIR)/free.log; exit 1)
	taskset -c $(SIZING_CPUS) python3 scripts/unit_sizes.py --final $(SYNTH_NETLIST) --final-cells $(SYNTH_DIR)/cells.txt \
	  --units $(SIZING_DIR)/keep/$(DESIGN_TOP).v --modules $(SIZING_DIR)/keep/$(DESIGN_TOP).modules.v \
	  --free $(SIZING_DIR)/free/$(DESIGN_TOP).v --free-modules $(SIZING_DIR)/free/$(DESIGN_TOP).modules.v \
	  --free-record $(SIZING_DIR)/free/registers.tsv \
	  --removed $(SIZING_DIR)/keep/removed.tsv $(SIZING_DIR)/free/removed.tsv \
	  --lef $(SC_LEF) $(MACRO_LEF) --top $(DESIGN_TOP) --out $(SIZING_DIR)
