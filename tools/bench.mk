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
