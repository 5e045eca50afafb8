# UNIT BENCHES
# Each unit bench runs in the simulator and in Verilator, with its own build folder.

UNIT_THREADS   ?= 2
empty          :=
space          := $(empty) $(empty)

# CONTROL: frame unit, APB slave, bridge and configuration
CONTROL_DIR    := build/control
CONTROL_SEED   ?= 1
CONTROL_RTL    := rtl/lubin_sync.sv rtl/lubin_reset_sync.sv rtl/lubin_clock_gate.sv \
                  rtl/lubin_frame.sv rtl/lubin_config.sv rtl/lubin_bridge.sv rtl/lubin_apb.sv \
                  rtl/lubin_nlec.sv
# CONTROL_REAL lists units that replace their stand-ins, such as synthesis. The
# bench then reads every file of rtl/ but those of the units still stood in for.
CONTROL_REAL   ?=
CONTROL_STUBBED := $(filter-out $(CONTROL_REAL),front kernel synthesis)
CONTROL_STUBS  := $(foreach unit,$(CONTROL_STUBBED),tests/unit/control/stub_$(unit).sv)
CONTROL_UNITS  := $(if $(CONTROL_REAL),$(filter-out $(CONTROL_RTL) $(CONTROL_STUBBED:%=rtl/lubin_%.sv), \
                    $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))))
CONTROL_BENCH  := $(wildcard models/*.sv) sim/cells/ICGx1_ASAP7_75t_L.sv \
                  $(CONTROL_STUBS) $(CONTROL_UNITS) tests/unit/control/control_tb.sv
CONTROL_ARGS   := +seed=$(CONTROL_SEED) $(if $(filter kernel,$(CONTROL_REAL)),+real_kernel)
CONTROL_BUILD  := $(CONTROL_DIR)/$(if $(CONTROL_REAL),with_$(subst $(space),_,$(strip $(CONTROL_REAL))),stubs)
CONTROL_BIN    := $(CONTROL_BUILD)/verilator/control_tb

.PHONY: unit-control unit-control-sim unit-control-verilator lint-control

unit-control: unit-control-sim unit-control-verilator

unit-control-sim:
	@mkdir -p $(CONTROL_BUILD)
	poppy sim --timescale 1ps/1ps --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) \
	  --cache $(CONTROL_BUILD)/poppy --top control_tb --seed $(CONTROL_SEED) \
	  $(CONTROL_BENCH) $(CONTROL_RTL) $(CONTROL_ARGS) > $(CONTROL_BUILD)/sim.log 2>&1; \
	  status=$$?; tail -20 $(CONTROL_BUILD)/sim.log; exit $$status

$(CONTROL_BIN): $(CONTROL_BENCH) $(CONTROL_RTL)
	@mkdir -p $(CONTROL_BUILD)/verilator
	verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -j $(UNIT_THREADS) \
	  --top-module control_tb -Mdir $(CONTROL_BUILD)/verilator -o control_tb \
	  $(CONTROL_BENCH) $(CONTROL_RTL) > $(CONTROL_BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(CONTROL_BUILD)/verilator.log; exit 1; }

unit-control-verilator: $(CONTROL_BIN)
	$(CONTROL_BIN) $(CONTROL_ARGS) > $(CONTROL_BUILD)/run.log 2>&1; \
	  status=$$?; tail -20 $(CONTROL_BUILD)/run.log; exit $$status

# The top with every unit in rtl/: Verilator's lint and the simulator's elaboration.
LINT_RTL       = $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LINT_MODELS    = $(wildcard models/*.sv) $(wildcard sim/cells/*.sv)

lint-control:
	@mkdir -p $(CONTROL_DIR)
	verilator --lint-only -Wall -Wno-fatal --top-module lubin_nlec $(LINT_MODELS) $(LINT_RTL) \
	  > $(CONTROL_DIR)/lint.log 2>&1; status=$$?; grep -E '^%(Error|Warning)' $(CONTROL_DIR)/lint.log; exit $$status
	poppy elab --top lubin_nlec $(LINT_MODELS) $(LINT_RTL) > $(CONTROL_DIR)/elab.log 2>&1 \
	  || { tail -40 $(CONTROL_DIR)/elab.log; exit 1; }
	gatesyn lint --rules chip --top lubin_nlec $(foreach f,$(LINT_MODELS),--ours $(f)) $(LINT_RTL) \
	  > $(CONTROL_DIR)/gatesyn_lint.log 2>&1 || { tail -40 $(CONTROL_DIR)/gatesyn_lint.log; exit 1; }

# SYNTHESIS: inverse DFT and overlap-add
# Each run is one line of plusargs; the bench prints its own pass count. The corner
# runs make their own band errors and check them against the bench's reference.
SYNTHESIS_DIR   := build/synthesis
SYNTHESIS_FILES := tests/unit/synthesis/files.f
SYNTHESIS_BIN   := $(SYNTHESIS_DIR)/verilator/lubin_synthesis_tb
SYNTHESIS_RUNS  := "+case=workload +timing=latest" \
                   "+case=workload +timing=earliest" \
                   "+case=workload +timing=random +pause +seed=3" \
                   "+case=short +timing=earliest +reset_at=1500" \
                   "+case=resync +timing=random +seed=4" \
                   "+case=saturate +timing=latest" \
                   "+corners=120 +timing=earliest +seed=5" \
                   "+corners=200 +timing=random +pause +seed=6"

.PHONY: unit-synthesis unit-synthesis-sim unit-synthesis-verilator

unit-synthesis: unit-synthesis-sim unit-synthesis-verilator

unit-synthesis-sim:
	@mkdir -p $(SYNTHESIS_DIR)
	@status=0; for run in $(SYNTHESIS_RUNS); do \
	  poppy sim --timescale 1ns/1ps --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) \
	    --cache $(SYNTHESIS_DIR)/poppy --top lubin_synthesis_tb -f $(SYNTHESIS_FILES) $$run \
	    > $(SYNTHESIS_DIR)/sim.log 2>&1 || status=1; \
	  echo "$$run: $$(grep -h 'passed,' $(SYNTHESIS_DIR)/sim.log || tail -5 $(SYNTHESIS_DIR)/sim.log)"; \
	done; exit $$status

$(SYNTHESIS_BIN): $(shell cat $(SYNTHESIS_FILES) 2>/dev/null)
	@mkdir -p $(SYNTHESIS_DIR)/verilator
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j $(UNIT_THREADS) \
	  --top-module lubin_synthesis_tb -Mdir $(SYNTHESIS_DIR)/verilator -o lubin_synthesis_tb \
	  -f $(SYNTHESIS_FILES) > $(SYNTHESIS_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(SYNTHESIS_DIR)/verilator.log; exit 1; }

unit-synthesis-verilator: $(SYNTHESIS_BIN)
	@status=0; for run in $(SYNTHESIS_RUNS); do \
	  $(SYNTHESIS_BIN) $$run > $(SYNTHESIS_DIR)/run.log 2>&1 || status=1; \
	  echo "$$run: $$(grep -h 'passed,' $(SYNTHESIS_DIR)/run.log || tail -5 $(SYNTHESIS_DIR)/run.log)"; \
	done; exit $$status

# FRONT: basis generator, analysis channels and analysis DFT
# The front bench runs the model's cases; the DFT bench its own random sums.
FRONT_DIR       := build/front
FRONT_FILES     := tests/unit/front/files.f
FRONT_BIN       := $(FRONT_DIR)/verilator/lubin_front_tb
FRONT_RUNS      := "+case=workload" "+case=strobes" "+case=resync" "+case=saturate" \
                   "+case=quiet" "+case=bulkdelay" "+case=config" "+case=short" \
                   "+case=short +reset_at=1000"
FRONT_FFT_FILES := tests/unit/front/fft_files.f
FRONT_FFT_BIN   := $(FRONT_DIR)/fft/verilator/lubin_fft_tb
FRONT_FFT_RUNS  := "+seed=1" "+seed=2" "+seed=3 +frames=1000"

.PHONY: unit-front unit-front-sim unit-front-verilator

unit-front: unit-front-sim unit-front-verilator

unit-front-sim:
	@mkdir -p $(FRONT_DIR)/fft
	@status=0; for run in $(FRONT_RUNS); do \
	  poppy sim --timescale 1ns/1ps --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) \
	    --cache $(FRONT_DIR)/poppy --top lubin_front_tb -f $(FRONT_FILES) $$run \
	    > $(FRONT_DIR)/sim.log 2>&1 || status=1; \
	  echo "$$run: $$(grep -h 'passed,' $(FRONT_DIR)/sim.log || tail -5 $(FRONT_DIR)/sim.log)"; \
	done; \
	for run in $(FRONT_FFT_RUNS); do \
	  poppy sim --timescale 1ns/1ps --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) \
	    --cache $(FRONT_DIR)/fft/poppy --top lubin_fft_tb -f $(FRONT_FFT_FILES) $$run \
	    > $(FRONT_DIR)/fft/sim.log 2>&1 || status=1; \
	  echo "dft $$run: $$(grep -h 'passed,' $(FRONT_DIR)/fft/sim.log || tail -5 $(FRONT_DIR)/fft/sim.log)"; \
	done; exit $$status

$(FRONT_BIN): $(shell cat $(FRONT_FILES) 2>/dev/null)
	@mkdir -p $(FRONT_DIR)/verilator
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j $(UNIT_THREADS) \
	  --top-module lubin_front_tb -Mdir $(FRONT_DIR)/verilator -o lubin_front_tb \
	  -f $(FRONT_FILES) > $(FRONT_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(FRONT_DIR)/verilator.log; exit 1; }

$(FRONT_FFT_BIN): $(shell cat $(FRONT_FFT_FILES) 2>/dev/null)
	@mkdir -p $(FRONT_DIR)/fft/verilator
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j $(UNIT_THREADS) \
	  --top-module lubin_fft_tb -Mdir $(FRONT_DIR)/fft/verilator -o lubin_fft_tb \
	  -f $(FRONT_FFT_FILES) > $(FRONT_DIR)/fft/verilator.log 2>&1 \
	  || { tail -40 $(FRONT_DIR)/fft/verilator.log; exit 1; }

unit-front-verilator: $(FRONT_BIN) $(FRONT_FFT_BIN)
	@status=0; for run in $(FRONT_RUNS); do \
	  $(FRONT_BIN) $$run > $(FRONT_DIR)/run.log 2>&1 || status=1; \
	  echo "$$run: $$(grep -h 'passed,' $(FRONT_DIR)/run.log || tail -5 $(FRONT_DIR)/run.log)"; \
	done; \
	for run in $(FRONT_FFT_RUNS); do \
	  $(FRONT_FFT_BIN) $$run > $(FRONT_DIR)/fft/run.log 2>&1 || status=1; \
	  echo "dft $$run: $$(grep -h 'passed,' $(FRONT_DIR)/fft/run.log || tail -5 $(FRONT_DIR)/fft/run.log)"; \
	done; exit $$status
