# KERNEL: history, register file, lanes, weights, step control and scheduler
# Each run is one line of plusargs; the bench prints its own pass count and
# BENCH PASS or BENCH FAIL. Both the simulator and Verilator run every line.
KERNEL_DIR   := build/kernel
KERNEL_FILES := tests/unit/kernel/files.f
KERNEL_BIN   := $(KERNEL_DIR)/verilator/lubin_kernel_tb
KERNEL_RUNS  := "+case=workload +timing=random +seed=1" \
                "+case=workload +timing=late +gap=20 +readback +seed=2" \
                "+case=bulkdelay +timing=late" \
                "+case=config +timing=random +gap=40 +readback +seed=3" \
                "+case=saturate +timing=early" \
                "+case=quiet +timing=random +seed=4" \
                "+case=resync +timing=late +gap=7 +seed=5" \
                "+case=strobes +timing=random +seed=6" \
                "+case=workload +timing=burst +delays=random +seed=7" \
                "+case=workload +timing=late +delays=random +seed=8" \
                "+case=short +timing=late +reset_at=12 +seed=9"

.PHONY: unit-kernel unit-kernel-sim unit-kernel-verilator

unit-kernel: unit-kernel-sim unit-kernel-verilator

unit-kernel-sim:
	@mkdir -p $(KERNEL_DIR)/sim
	@status=0; for run in $(KERNEL_RUNS); do \
	  poppy sim --timescale 1ns/1ps --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) \
	    --cache $(KERNEL_DIR)/sim/cache --top lubin_kernel_tb -f $(KERNEL_FILES) $$run \
	    > $(KERNEL_DIR)/sim/run.log 2>&1 || status=1; \
	  grep -q '^BENCH PASS' $(KERNEL_DIR)/sim/run.log || status=1; \
	  echo "sim $$run: $$(grep -h 'passed,' $(KERNEL_DIR)/sim/run.log | tail -1 || tail -5 $(KERNEL_DIR)/sim/run.log)"; \
	done; exit $$status

$(KERNEL_BIN): $(shell cat $(KERNEL_FILES) 2>/dev/null)
	@mkdir -p $(KERNEL_DIR)/verilator
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j $(UNIT_THREADS) \
	  --top-module lubin_kernel_tb -Mdir $(KERNEL_DIR)/verilator -o lubin_kernel_tb \
	  -f $(KERNEL_FILES) > $(KERNEL_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(KERNEL_DIR)/verilator.log; exit 1; }

unit-kernel-verilator: $(KERNEL_BIN)
	@status=0; for run in $(KERNEL_RUNS); do \
	  $(KERNEL_BIN) $$run > $(KERNEL_DIR)/run.log 2>&1 || status=1; \
	  grep -q '^BENCH PASS' $(KERNEL_DIR)/run.log || status=1; \
	  echo "verilator $$run: $$(grep -h 'passed,' $(KERNEL_DIR)/run.log | tail -1 || tail -5 $(KERNEL_DIR)/run.log)"; \
	done; exit $$status
