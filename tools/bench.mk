# TESTBENCH
# Sign-off builds the bench with Verilator, so the runs here use it too.
# BENCH_RUN=name runs one of the runs below; bench-poppy repeats one run in
# Poppy as a second opinion.

BENCH_TOP      := lubin_nlec_tb
BENCH_DIR      := build/bench
BENCH_JOBS     ?= 4
BENCH_PERIOD   ?= 0.941
BENCH_RUNS     := workload strobes resync bulkdelay config quiet saturate \
                  core_reset apb_reset bridge phase registers
BENCH_RUN      ?= workload
BENCH_RTL      ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),$(sort $(wildcard rtl/*_pkg.sv)) \
                  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))
BENCH_MODELS   ?= $(wildcard models/*.sv) $(wildcard sim/cells/*.sv)
BENCH_FILES    := tb/lubin_nlec_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)
BENCH_BIN      := $(BENCH_DIR)/obj/$(BENCH_TOP)

BENCH_VERILATOR = verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) \
                  --top-module $(BENCH_TOP) -Itb -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP)

.PHONY: bench-build bench bench-one bench-poppy

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# Every run, each with its own log; the summary lists the runs that failed.
bench: $(BENCH_BIN)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-12s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed="$$failed $$run";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(BENCH_RUN) +period_ns=$(BENCH_PERIOD)

bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy
	poppy sim --top $(BENCH_TOP) -Itb --cache $(BENCH_DIR)/poppy $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	  +test=$(BENCH_RUN) +period_ns=$(BENCH_PERIOD)

# COUNT STOP OF RELEASE 1.2
# The patched copy's clip_stop run, on its RTL and in Verilator as sign-off
# builds the bench. Sign-off's extra bench of lubin_nlec-clip does not count
# at a release, so make signoff runs the stop here too. clip-stop-bad runs it
# on a copy of the RTL whose count wraps past 0xFFFF, where it must fail.
CLIP_STOP_DIR   := build/bench-clip
CLIP_STOP_RUN    = +test=clip_stop +cases=$(CLIP_SRC)/tests/cases +period_ns=$(BENCH_PERIOD)
CLIP_STOP_BUILD  = verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module $(BENCH_TOP) \
                   -I$(CLIP_SRC)/tb -Mdir $(1)/obj -o $(BENCH_TOP)

.PHONY: clip-stop clip-stop-bad

clip-stop: clip-src
	@mkdir -p $(CLIP_STOP_DIR)
	@$(call CLIP_STOP_BUILD,$(CLIP_STOP_DIR)) $(BENCH_MODELS) $(CLIP_FILES) $(CLIP_SRC)/tb/lubin_nlec_tb.sv \
	  > $(CLIP_STOP_DIR)/build.log 2>&1 || { tail -20 $(CLIP_STOP_DIR)/build.log; echo "CHECK clip-stop FAIL: the bench does not build"; exit 1; }
	@timeout 600 $(CLIP_STOP_DIR)/obj/$(BENCH_TOP) $(CLIP_STOP_RUN) > $(CLIP_STOP_DIR)/run.log 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(CLIP_STOP_DIR)/run.log | tail -1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|CHECK FAILED' $(CLIP_STOP_DIR)/run.log; then \
	  echo "CHECK clip-stop PASS: $$(grep -m1 '^run clip_stop:' $(CLIP_STOP_DIR)/run.log | cut -c1-120)"; \
	else echo "CHECK clip-stop FAIL: $${verdict:-no verdict}, see $(CLIP_STOP_DIR)/run.log"; exit 1; fi

clip-stop-bad: clip-src
	@rm -rf $(CLIP_STOP_DIR)/bad && mkdir -p $(CLIP_STOP_DIR)/bad && cp -r $(CLIP_SRC)/rtl $(CLIP_STOP_DIR)/bad/rtl
	@sed -i "s/clip_count != 16'hFFFF/1'b1/" $(CLIP_STOP_DIR)/bad/rtl/lubin_config.sv
	@grep -q "clip_count + {15'd0, 1'b1}" $(CLIP_STOP_DIR)/bad/rtl/lubin_config.sv || { echo "CHECK clip-stop-bad FAIL: the wrap was not planted"; exit 1; }
	@$(call CLIP_STOP_BUILD,$(CLIP_STOP_DIR)/bad) $(BENCH_MODELS) $(subst $(CLIP_SRC)/rtl,$(CLIP_STOP_DIR)/bad/rtl,$(CLIP_FILES)) \
	  $(CLIP_SRC)/tb/lubin_nlec_tb.sv > $(CLIP_STOP_DIR)/bad/build.log 2>&1 || { tail -20 $(CLIP_STOP_DIR)/bad/build.log; exit 1; }
	@timeout 600 $(CLIP_STOP_DIR)/bad/obj/$(BENCH_TOP) $(CLIP_STOP_RUN) > $(CLIP_STOP_DIR)/bad/run.log 2>&1; \
	if grep -q '^BENCH PASS' $(CLIP_STOP_DIR)/bad/run.log && ! grep -q 'BENCH FAIL\|CHECK FAILED' $(CLIP_STOP_DIR)/bad/run.log; then \
	  echo "CHECK clip-stop-bad FAIL: the run passed a count that wraps"; exit 1; fi
	@echo "CHECK clip-stop-bad PASS: the run failed on the wrapping count: $$(grep -m1 'CHECK FAILED\|BENCH FAIL' $(CLIP_STOP_DIR)/bad/run.log | cut -c1-160)"

# COUNT STOP ON THE ECO NETLIST
# The clip_stop run once on the final netlist of the ECO layout, read where
# the layout writes it, in Poppy with the kit's cell models (renamed for the L
# and SL flavours, as the scan check renames them) and the macros' own models.
# Every flop starts from a random value, as in sign-off's gate runs, and the
# bench judges nothing before its first reset. The build and the run take
# about half a minute on four threads.
CLIP_GATES_DIR     := $(CLIP_STOP_DIR)/gates
CLIP_GATES_NETLIST ?= $(CLIP_DIR)/final.v
CLIP_GATES_TIMEOUT ?= 900
CLIP_GATES_SEED    ?= 1
CLIP_GATES_CELLS   := $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(KIT_DIR)/verilog/stdcell/empty.v

.PHONY: clip-stop-gates

clip-stop-gates: clip-src
	@rm -rf $(CLIP_GATES_DIR) && mkdir -p $(CLIP_GATES_DIR)
	@test -s $(CLIP_GATES_NETLIST) || { echo "CHECK clip-stop-gates FAIL: no netlist at $(CLIP_GATES_NETLIST)"; exit 1; }
	@for flavour in L SL R; do \
	  sed "s/_ASAP7_75t_R/_ASAP7_75t_$$flavour/g" $(CLIP_GATES_CELLS); \
	done > $(CLIP_GATES_DIR)/cells.v
	@start=$$(date +%s); \
	$(CPU_PIN) timeout $(CLIP_GATES_TIMEOUT) poppy sim --timescale 1ns/1ps -nospecify --threads $(FLOW_THREADS) \
	  --build-threads $(FLOW_THREADS) --cache $(CLIP_GATES_DIR)/cache -initreg random:$(CLIP_GATES_SEED) \
	  --seed $(CLIP_GATES_SEED) --top $(BENCH_TOP) -I$(CLIP_SRC)/tb $(CLIP_GATES_DIR)/cells.v $(MACRO_MODELS) \
	  $(CLIP_GATES_NETLIST) $(CLIP_SRC)/tb/lubin_nlec_tb.sv $(CLIP_STOP_RUN) > $(CLIP_GATES_DIR)/run.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); rm -rf $(CLIP_GATES_DIR)/cache; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(CLIP_GATES_DIR)/run.log | tail -1); \
	if [ $$status = 124 ]; then \
	  echo "CHECK clip-stop-gates FAIL: no verdict within $(CLIP_GATES_TIMEOUT) s, see $(CLIP_GATES_DIR)/run.log"; exit 1; \
	elif [ "$$verdict" = "BENCH PASS" ] && [ $$status = 0 ] && ! grep -q 'BENCH FAIL\|CHECK FAILED' $(CLIP_GATES_DIR)/run.log; then \
	  echo "CHECK clip-stop-gates PASS: $$(grep -m1 '^run clip_stop:' $(CLIP_GATES_DIR)/run.log | cut -c1-120), $$seconds s"; \
	else echo "CHECK clip-stop-gates FAIL: $${verdict:-no verdict}, exit $$status, see $(CLIP_GATES_DIR)/run.log"; exit 1; fi

# MUTANTS IN THE CLIP LOGIC
# Each change in the list is planted in its own copy of the patched RTL, and
# every bench run and clip_stop run on it in Poppy. The target fails on a
# mutant that no run fails, and on a run that gives no verdict. It is not part
# of CI. Every run takes one thread, so that it repeats exactly, and four
# mutants share the four cores.
# clip-mutants-bad plants a change that alters nothing, which must survive.
CLIP_MUTANT_DIR      = $(CLIP_DIR)/mutants
CLIP_MUTANT_LIST    := tests/cases/clip_mutants/mutants.json
CLIP_MUTANT_SAME    := tests/cases/clip_mutants/bad.json
CLIP_MUTANT_CPUS    ?= 6-9
CLIP_MUTANT_JOBS    ?= 4
CLIP_MUTANT_TIMEOUT ?= 600
CLIP_MUTANT_SIM      = poppy sim --threads 1 --build-threads 1 --cache {work}/cache --seed 1 --top $(BENCH_TOP) \
                       -I$(CLIP_SRC)/tb $(BENCH_MODELS) $(subst $(CLIP_SRC)/rtl,{rtl},$(CLIP_FILES)) \
                       $(CLIP_SRC)/tb/lubin_nlec_tb.sv +test={run} +cases=$(CLIP_SRC)/tests/cases +period_ns=$(BENCH_PERIOD)
CLIP_MUTANT_RUN      = CLIP_MUTANT_SIM='$(CLIP_MUTANT_SIM)' taskset -c $(CLIP_MUTANT_CPUS) python3 eco/clip/mutants.py \
                       --source $(CLIP_SRC)/rtl --runs '$(BENCH_RUNS) clip_stop' --jobs $(CLIP_MUTANT_JOBS) \
                       --timeout $(CLIP_MUTANT_TIMEOUT)

.PHONY: clip-mutants clip-mutants-bad

clip-mutants: clip-src
	@mkdir -p $(CLIP_MUTANT_DIR)
	@$(CLIP_MUTANT_RUN) --list $(CLIP_MUTANT_LIST) --out $(CLIP_MUTANT_DIR)

clip-mutants-bad: clip-src
	@rm -rf $(CLIP_MUTANT_DIR)/bad && mkdir -p $(CLIP_MUTANT_DIR)/bad
	@$(CLIP_MUTANT_RUN) --list $(CLIP_MUTANT_SAME) --out $(CLIP_MUTANT_DIR)/bad --check clip-mutants-bad-input \
	  > $(CLIP_MUTANT_DIR)/bad/run.log 2>&1; status=$$?; \
	line=$$(grep -m1 ': survives$$' $(CLIP_MUTANT_DIR)/bad/run.log); \
	if [ $$status = 1 ] && [ -n "$$line" ]; then \
	  echo "CHECK clip-mutants-bad PASS: the driver failed on a survivor: $$line"; \
	else tail -5 $(CLIP_MUTANT_DIR)/bad/run.log; \
	  echo "CHECK clip-mutants-bad FAIL: exit $$status and no survivor, see $(CLIP_MUTANT_DIR)/bad/run.log"; exit 1; fi
