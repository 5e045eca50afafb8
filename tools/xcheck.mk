# FOUR-STATE RESET CHECK
# The simulator runs the RTL in four states from unknown registers and
# memories; no control output may stay unknown once the resets have acted.
# xcheck-bad runs the same bench without any reset and must fail.

XCHECK_DIR    := build/xcheck
XCHECK_FILES  := rtl/lubin_tables_pkg.sv $(filter-out rtl/lubin_tables_pkg.sv,$(wildcard rtl/*.sv)) \
                 $(wildcard models/*.sv) $(wildcard sim/cells/*.sv) tests/xcheck/lubin_xcheck_tb.sv

.PHONY: xcheck xcheck-bad

xcheck:
	@mkdir -p $(XCHECK_DIR)
	poppy sim --top lubin_xcheck_tb --threads 2 --cache $(XCHECK_DIR)/cache $(XCHECK_FILES) \
	  > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@echo "xcheck: no unknown control output after reset"

xcheck-bad:
	@mkdir -p $(XCHECK_DIR)
	! poppy sim --top lubin_xcheck_tb --threads 2 --cache $(XCHECK_DIR)/cache $(XCHECK_FILES) +skip_reset \
	  > $(XCHECK_DIR)/xcheck-bad.log 2>&1
	@grep -q '^unknown .* output' $(XCHECK_DIR)/xcheck-bad.log || { tail -20 $(XCHECK_DIR)/xcheck-bad.log; exit 1; }
	@grep -m 1 '^unknown .* output' $(XCHECK_DIR)/xcheck-bad.log
	@echo "xcheck-bad: the check fails without reset, as it must"
