# RELEASE 1.2 SIGN-OFF AND PROJECT CHECKS
# The project's own checks on the ECO layout, against the patched sources:
# the proof takes the copy's RTL and the patched synthesis, the scan shift
# runs the rewritten chain record, and the four-state reset bench of the copy
# reads CLIP back.
CLIP_OUT        := build/signoff/lubin_nlec-clip
CLIP_CONFIG     := signoff/lubin_nlec_clip.toml
CLIP_LAYOUT     := $(CLIP_DIR)/final
CLIP_CHAINS     := $(CLIP_DIR)/eco/scan_chains.txt
CLIP_CHECKS      = CHECK_NETLIST=$(CLIP_LAYOUT).v CHECK_DEF=$(CLIP_LAYOUT).def FINAL_DEF=$(CLIP_LAYOUT).def \
                   FINAL_CHECK_ARGS=--allow-rvt CHECK_CHAINS=$(CLIP_CHAINS) CHECK_CONFIG=$(CLIP_CONFIG) \
                   EQUIV_NETLIST=$(CLIP_LAYOUT).v EQUIV_OUT=$(CLIP_DIR)/equiv_final \
                   EQUIV_FILES="$(CLIP_FILES)" EQUIV_HINTS="$(EQUIV_CLIP_HINTS)" \
                   CHECKS_OUT=$(CHECKS_DIR)/clip LATENCY_REPORT=$(CLIP_OUT)/report.json
CLIP_STEPS      := check-final clip-reference-check clip-prove equiv-final check-scan check-slvt check-read-wires check-read-paths check-latency clip-xcheck clip-stop clip-stop-gates clip-removed
POWER_CLIP       = POWER_DIR=build/power/clip POWER_DEF=$(CLIP_LAYOUT).def \
                   POWER_SPEF_DIR=$(CLIP_OUT)/parasitics POWER_ACTIVITY=$(CLIP_OUT)/activity/activity.tcl

.PHONY: clip-checks clip-xcheck clip-xcheck-bad clip-leakage

clip-checks: clip-hints
	@failed=""; for step in $(CLIP_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(CLIP_CHECKS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.2 checks failed:$$failed"; exit 1; fi

# FOUR-STATE RESET CHECK OF THE COPY
CLIP_XCHECK_FILES = $(CLIP_SRC)/rtl/lubin_tables_pkg.sv \
                    $(filter-out $(CLIP_SRC)/rtl/lubin_tables_pkg.sv,$(sort $(wildcard $(CLIP_SRC)/rtl/*.sv))) \
                    $(wildcard models/*.sv) $(wildcard sim/cells/*.sv) $(CLIP_SRC)/tests/xcheck/lubin_xcheck_tb.sv

clip-xcheck: $(CLIP_SRC)/design.json
	@$(MAKE) --no-print-directory xcheck XCHECK_DIR=build/xcheck-clip XCHECK_FILES="$(CLIP_XCHECK_FILES)"

clip-xcheck-bad: $(CLIP_SRC)/design.json
	@$(MAKE) --no-print-directory xcheck-bad XCHECK_DIR=build/xcheck-clip XCHECK_FILES="$(CLIP_XCHECK_FILES)"

# LEAKAGE OF RELEASE 1.2
# Reported against release 1.0, as the leakage ECO's target is; not a target here.
clip-leakage:
	@python3 scripts/check_leakage.py --before build/power/release/power.json --after build/power/clip/power.json \
	  --min-cut-pct $(LEAKAGE_MIN_CUT_PCT) --report-only

# PROOF HINTS OF THE ECO LAYOUT
# The layout keeps the release's logic outside the changed cones, the step
# multiplier among it, so its proof takes the release synthesis's hints: every
# stage of the release synthesis, with the registers that hold a new or
# changed bit and their cones taken from the same stage of the patched
# synthesis, as the reference is built. clip-hints-bad leaves one new register
# out of the list, which the script must refuse.
CLIP_HINTS      := $(CLIP_DIR)/hints
CLIP_HINTS_LIST := $(CLIP_REF_DIR)/cones/cones.tsv
CLIP_HINTS_BUILD = $(CPU_PIN) python3 eco/clip/hints.py --release $(SYNTH_DIR)/stages --patched $(CLIP_SYNTH)/stages
CLIP_HINTS_BAD  := u_config.clip_count[7]

.PHONY: clip-hints clip-hints-bad

clip-hints: $(CLIP_HINTS)/ladder.txt

$(CLIP_DIR)/hints.stamp: $(CLIP_REFERENCE) FORCE
	@$(STAMP) $@ $(CLIP_HINTS_LIST) eco/clip/hints.py $(sort $(wildcard $(SYNTH_DIR)/stages/*)) \
	  $(sort $(wildcard $(CLIP_SYNTH)/stages/*))

$(CLIP_HINTS)/ladder.txt: $(CLIP_DIR)/hints.stamp
	$(CLIP_HINTS_BUILD) --cones $(CLIP_HINTS_LIST) --out $(CLIP_HINTS) > $(CLIP_DIR)/logs/hints.log 2>&1 \
	  || (tail -20 $(CLIP_DIR)/logs/hints.log; exit 1)
	@tail -1 $(CLIP_DIR)/logs/hints.log

clip-hints-bad: $(CLIP_REFERENCE)
	@mkdir -p $(CLIP_DIR)/hints-bad
	@awk -F'\t' '$$1 != "$(CLIP_HINTS_BAD)"' $(CLIP_HINTS_LIST) > $(CLIP_DIR)/hints-bad/cones.tsv
	@if [ $$(wc -l < $(CLIP_DIR)/hints-bad/cones.tsv) != $$(( $$(wc -l < $(CLIP_HINTS_LIST)) - 1 )) ]; then \
	  echo "CHECK clip-hints-bad FAIL: $(CLIP_HINTS_BAD) was not left out"; exit 1; fi
	@if $(CLIP_HINTS_BUILD) --cones $(CLIP_DIR)/hints-bad/cones.tsv --out $(CLIP_DIR)/hints-bad/hints \
	  > $(CLIP_DIR)/hints-bad/hints.log 2>&1; then \
	  echo "CHECK clip-hints-bad FAIL: hints without the cone of $(CLIP_HINTS_BAD) were written"; exit 1; fi
	@grep -q -F 'the new registers differ: \u_config.clip_count [7]' $(CLIP_DIR)/hints-bad/hints.log \
	  || { echo "CHECK clip-hints-bad FAIL: see $(CLIP_DIR)/hints-bad/hints.log"; exit 1; }
	@echo "CHECK clip-hints-bad PASS: $$(tail -1 $(CLIP_DIR)/hints-bad/hints.log | cut -c1-150)"

# LANDING CHECK OF THE PATCH
# The sources and the bench of release 1.2, on the patched copy.
.PHONY: clip-function
clip-function: clip-src
	signoff run $(CLIP_CONFIG) --only design,bench --out build/signoff/ci-clip-function

# PROOF OF THE STEP MULTIPLIER
# The reference keeps the release's 16 x 16 step multiplier, which the patched
# synthesis maps with other adders, so that z3 cannot match the two. clip-prove
# proves the 16 mantissa next states of the reference and the patched
# synthesis equal in each of the 16 cofactors of the band select and the reset
# inputs, over every value of the 31 operand bits that remain. clip-prove-bad
# inverts one of them in the synthesis, where the proof must fail.
CLIP_PROOF_REGISTERS := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_kernel.u_step.mantissa[$(bit)])
CLIP_PROOF_SPLIT     := reg:u_kernel.u_step.stage_parity[2] port:rst_n port:test_mode reg:u_rst_n_clk_sync.stable
CLIP_PROOF_JOBS      ?= 8
CLIP_PROOF            = $(CPU_PIN) python3 scripts/prove_cones.py --first $(CLIP_REFERENCE) --second $(CLIP_NETLIST) \
                        --liberty $(EQUIV_LIBS) $(LIB_MACRO) --registers $(CLIP_PROOF_REGISTERS) --split $(CLIP_PROOF_SPLIT) \
                        --max-support 32 --jobs $(CLIP_PROOF_JOBS)

.PHONY: clip-prove clip-prove-bad

clip-prove: $(CLIP_REFERENCE)
	@mkdir -p $(CHECKS_DIR)/clip
	@$(CLIP_PROOF) --work $(CHECKS_DIR)/clip/prove > $(CHECKS_DIR)/clip/prove.log 2>&1; status=$$?; \
	grep '^CHECK' $(CHECKS_DIR)/clip/prove.log || { echo "CHECK prove-cones FAIL: no verdict, see $(CHECKS_DIR)/clip/prove.log"; exit 1; }; \
	exit $$status

clip-prove-bad: $(CLIP_REFERENCE)
	@mkdir -p $(CHECKS_DIR)/clip
	@if $(CLIP_PROOF) --mutate 'u_kernel.u_step.mantissa[7]' --work $(CHECKS_DIR)/clip/prove-bad \
	  > $(CHECKS_DIR)/clip/prove-bad.log 2>&1; then \
	  echo "CHECK clip-prove-bad FAIL: the proof passed a mantissa bit inverted"; exit 1; fi
	@grep -q '^CHECK prove-cones FAIL: u_kernel.u_step.mantissa\[7\] differs' $(CHECKS_DIR)/clip/prove-bad.log \
	  || { echo "CHECK clip-prove-bad FAIL: no counterexample, see $(CHECKS_DIR)/clip/prove-bad.log"; exit 1; }
	@echo "CHECK clip-prove-bad PASS: $$(grep '^CHECK' $(CHECKS_DIR)/clip/prove-bad.log | cut -c1-150)"
