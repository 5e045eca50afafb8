# PROJECT CHECKS
# Each target ends on one line, CHECK NAME PASS or CHECK NAME FAIL, and fails
# with it.

CHECKS_DIR      := build/checks
CHECKS_OUT      ?= $(CHECKS_DIR)
CHECK_THREADS   ?= 4
CHECK_NETLIST   ?= $(FLOW_DIR)/6_place.v
CHECK_DEF       ?= $(FLOW_DIR)/6_place.def
CHECK_CHAINS    ?= $(FLOW_DIR)/scan_chains.txt
CHECK_CONFIG    := signoff/lubin_nlec.toml
CHECK_MACROS    := $(basename $(notdir $(MACRO_LEF)))
MACRO_MODELS    := $(foreach macro,$(CHECK_MACROS),models/$(macro).sv)

SLVT_LIMIT_PCT  := 35
READ_WIRE_UM    := 60
LATENCY_MAX     := 480
SAMPLE_CYCLES_MAX := 5

GATESIM_DIR     ?= $(CHECKS_DIR)/gatesim
LATENCY_REPORT  ?= $(GATESIM_DIR)/report.json
READ_PATHS_SDC  ?=

# A tool's report and verdict from its log, or a FAIL line where it gave none.
define verdict
status=$$?; grep -v -E '^\[(INFO|WARNING)|^CHECK ' $(2); \
grep -h '^CHECK $(1) ' $(2) || { echo "CHECK $(1) FAIL: ended with $$status and no verdict, see $(2)"; exit 1; }; \
grep -q '^CHECK $(1) PASS' $(2)
endef

.PHONY: checks check-scan check-slvt check-read-wires check-read-paths check-latency checks-gatesim checks-bad

checks:
	@status=0; for check in check-scan check-slvt check-read-wires check-read-paths check-latency; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# SCAN SHIFT
# The kit's cell models are renamed for the L and SL cells, and the netlist
# runs from X without timing checks.
SCAN_OUT        = $(CHECKS_OUT)/scan

check-scan:
	@mkdir -p $(SCAN_OUT)
	@python3 scripts/check_scan.py prepare --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --lef $(SC_LEF) $(MACRO_LEF) --kit-models $(KIT_DIR)/verilog/stdcell \
	  --macro-models $(MACRO_MODELS) --out $(SCAN_OUT)
	@timeout 1800 poppy sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) \
	  --build-threads $(CHECK_THREADS) --cache $(SCAN_OUT)/cache --top scan_shift_tb \
	  -f $(SCAN_OUT)/files.f > $(SCAN_OUT)/sim.log 2>&1; echo $$? > $(SCAN_OUT)/sim.status
	@python3 scripts/check_scan.py judge --out $(SCAN_OUT) --log $(SCAN_OUT)/sim.log \
	  --status $(SCAN_OUT)/sim.status

# SLVT SHARE
check-slvt:
	@python3 scripts/check_vt.py --netlist $(CHECK_NETLIST) --macros $(CHECK_MACROS) \
	  --limit-pct $(SLVT_LIMIT_PCT)

# READ WIRES
READ_WIRES_LOG  = $(CHECKS_OUT)/read_wires.log

check-read-wires:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DEF=$(CHECK_DEF) CHECK_LIMIT_UM=$(READ_WIRE_UM) timeout 900 \
	  openroad -python -no_splash -exit scripts/check_read_wires.py > $(READ_WIRES_LOG) 2>&1; \
	$(call verdict,read-wires,$(READ_WIRES_LOG))

# READ PATHS
# The timer takes the proof's libraries, RVT included. The RVT buffers stay
# out of that list, because the drivers' library brings them in already.
check-read-paths:
	@LIB_SLOW="$(filter-out $(LIB_DRIVER_SLOW),$(EQUIV_LIBS))" \
	  python3 scripts/check_read_paths.py --config $(CHECK_CONFIG) --netlist $(CHECK_NETLIST) \
	  --timer "sta -no_init -exit" --script scripts/check_read_paths.tcl \
	  --out $(CHECKS_OUT)/read_paths $(if $(READ_PATHS_SDC),--sdc func $(READ_PATHS_SDC))

# LATENCY ON NETLISTS
# checks-gatesim runs sign-off's gate simulation alone into its own folder;
# check-latency reads the figures that the bench printed there.
checks-gatesim:
	signoff run $(CHECK_CONFIG) --only gatesim --out $(GATESIM_DIR) -j $(CHECK_THREADS)

check-latency:
	@python3 scripts/check_latency.py --report $(LATENCY_REPORT) \
	  --max-latency $(LATENCY_MAX) --max-cycles-per-sample $(SAMPLE_CYCLES_MAX)

# BAD INPUTS
# Each check runs once on an input spoilt on purpose and must fail on it:
# a chain cut, two chain flops swapped, too many SLVT cells, one operand
# register moved far away, a multicycle path on one read path, a latency
# that differs in one gate-level run, every logic cell placed twice, a die
# one grid step wider than the fixed outline, and one
# NAND gate made an AND for the equivalence proof. The flow's files are
# copied first, and the scan check must pass on the copy, because a netlist
# and chain record taken while the flow rewrites them disagree.
BAD_DIR         := $(CHECKS_DIR)/bad
BAD_OPERAND     := u_kernel.g_lane[0].u_lane.sample_i[3]$$_DFF_P_
BAD_ENTRY       := u_kernel.u_regfile.g_entry[2].term3[3]$$_DFF_P_
BAD_RUNS        := "scan_cut check-scan CHECK_NETLIST=$(BAD_DIR)/scan_cut.v CHECK_CHAINS=$(BAD_DIR)/scan_chains.txt" \
                   "scan_swap check-scan CHECK_NETLIST=$(BAD_DIR)/scan_swap.v CHECK_CHAINS=$(BAD_DIR)/scan_chains.txt" \
                   "slvt check-slvt CHECK_NETLIST=$(BAD_DIR)/slvt.v" \
                   "moved check-read-wires CHECK_DEF=$(BAD_DIR)/moved.def" \
                   "multicycle check-read-paths CHECK_NETLIST=$(BAD_DIR)/good.v READ_PATHS_SDC=$(BAD_DIR)/func_multicycle.sdc" \
                   "latency check-latency LATENCY_REPORT=$(BAD_DIR)/gatesim/report.json" \
                   "crowded check-final FINAL_DEF=$(BAD_DIR)/crowded.def" \
                   "widened check-final FINAL_DEF=$(BAD_DIR)/widened.def" \
                   "gate equiv-final EQUIV_NETLIST=$(BAD_DIR)/gate.v EQUIV_OUT=$(BAD_DIR)/gate_equiv"

checks-bad:
	@mkdir -p $(BAD_DIR)
	@cp $(CHECK_NETLIST) $(BAD_DIR)/good.v
	@cp $(CHECK_CHAINS) $(BAD_DIR)/scan_chains.txt
	@cp $(CHECK_DEF) $(BAD_DIR)/good.def
	@python3 scripts/bad_inputs.py scan-cut --netlist $(BAD_DIR)/good.v --lef $(SC_LEF) $(MACRO_LEF) \
	  --out $(BAD_DIR)/scan_cut.v
	@python3 scripts/bad_inputs.py scan-swap --netlist $(BAD_DIR)/good.v --lef $(SC_LEF) $(MACRO_LEF) \
	  --out $(BAD_DIR)/scan_swap.v
	@python3 scripts/bad_inputs.py slvt --netlist $(BAD_DIR)/good.v --out $(BAD_DIR)/slvt.v
	@python3 scripts/bad_inputs.py move --def $(BAD_DIR)/good.def --instance '$(BAD_OPERAND)' \
	  --out $(BAD_DIR)/moved.def
	@python3 scripts/bad_inputs.py multicycle --sdc $(SDC_FUNC) --start '$(BAD_ENTRY)/CLK' \
	  --end '$(BAD_OPERAND)/D' --out $(BAD_DIR)/func_multicycle.sdc
	@python3 scripts/bad_inputs.py latency --report $(LATENCY_REPORT) --out $(BAD_DIR)/gatesim
	@python3 scripts/bad_inputs.py crowd --def $(BAD_DIR)/good.def --out $(BAD_DIR)/crowded.def
	@python3 scripts/bad_inputs.py widen --def $(BAD_DIR)/good.def --out $(BAD_DIR)/widened.def
	@python3 scripts/bad_inputs.py gate --netlist $(BAD_DIR)/good.v --out $(BAD_DIR)/gate.v
	@$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(BAD_DIR)/good.v CHECK_CHAINS=$(BAD_DIR)/scan_chains.txt \
	  CHECKS_OUT=$(BAD_DIR)/good > $(BAD_DIR)/good.log 2>&1 \
	  || { echo "CHECK bad-inputs FAIL: the scan check fails on the unspoilt netlist too, see $(BAD_DIR)/good.log"; exit 1; }
	@status=0; for run in $(BAD_RUNS); do \
	  set -- $$run; name=$$1; shift; \
	  if $(MAKE) --no-print-directory $$@ CHECKS_OUT=$(BAD_DIR)/$$name > $(BAD_DIR)/$$name.log 2>&1; then \
	    echo "$$name: PASSED on its bad input"; status=1; \
	  elif ! grep -q '^CHECK .* FAIL' $(BAD_DIR)/$$name.log; then \
	    echo "$$name: failed without a verdict, see $(BAD_DIR)/$$name.log"; status=1; \
	  else \
	    echo "$$name: $$(grep '^CHECK .* FAIL' $(BAD_DIR)/$$name.log)"; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK bad-inputs PASS: every check failed on its bad input"; \
	else echo "CHECK bad-inputs FAIL: a check passed a bad input or gave no verdict"; fi; exit $$status

# RELEASE 1.2 PROOF ON A BAD INPUT
# The first NAND2x1 among the CLIP ECO's new cells becomes an AND in a copy of
# the ECO netlist. The proof against the patched sources must find the
# difference (exit 1); ending without an answer does not count, since that is
# no evidence that the change was seen.
CLIP_EQUIV_BAD   = $(CLIP_DIR)/equiv-bad

.PHONY: clip-equiv-bad

clip-equiv-bad: clip-hints
	@mkdir -p $(CLIP_EQUIV_BAD)
	@python3 scripts/bad_inputs.py gate --netlist $(CLIP_LAYOUT).v --inside clip_eco_ --out $(CLIP_EQUIV_BAD)/gate.v
	@if $(MAKE) --no-print-directory equiv-final EQUIV_NETLIST=$(CLIP_EQUIV_BAD)/gate.v EQUIV_OUT=$(CLIP_EQUIV_BAD)/equiv \
	  EQUIV_FILES="$(CLIP_FILES)" EQUIV_HINTS="$(EQUIV_CLIP_HINTS)" > $(CLIP_EQUIV_BAD)/equiv.make.log 2>&1; then \
	  echo "CHECK clip-equiv-bad FAIL: the proof passed a changed gate"; exit 1; fi
	@grep -q '^CHECK equiv-final FAIL: ended with 1, Verdict: NOT-EQUIVALENT' $(CLIP_EQUIV_BAD)/equiv.make.log \
	  || { echo "CHECK clip-equiv-bad FAIL: no difference found, see $(CLIP_EQUIV_BAD)/equiv.log"; exit 1; }
	@echo "CHECK clip-equiv-bad PASS: $$(grep '^CHECK' $(CLIP_EQUIV_BAD)/equiv.make.log | cut -c1-150)"

# RELEASE 1.2 PROOF ON A BAD INPUT AT A PORT
# A new cell that clip-equiv-bad changes can reach a port only through the
# bridge's handshake between pclk and clk: on the release 1.2.2 layout the
# proof ended there with no trace, and on that of release 1.3 it found one at
# prdata[2] after 6 frames. This copy of the ECO netlist has the complement of
# the cell at the D pin of u_frame.clean_i_n[3] instead. That register drives
# clean_i[3] through its inverting output and a buffer, so the change shows at
# the port on the next clk edge, from reset on. On the release 1.2.2 layout
# the same change at the D pin of u_synthesis.out_i[3], one register further
# in, ended without a trace.
# The target passes only on exit 1 with a trace to an output port of the top,
# which the checker names on its "Found difference for PO" line.
CLIP_EQUIV_PORT_BAD  = $(CLIP_DIR)/equiv-port-bad
CLIP_PORT_REGISTER  := u_frame.clean_i_n[3]

.PHONY: clip-equiv-port-bad

clip-equiv-port-bad: clip-hints
	@mkdir -p $(CLIP_EQUIV_PORT_BAD)
	@rm -rf $(CLIP_EQUIV_PORT_BAD)/equiv $(CLIP_EQUIV_PORT_BAD)/equiv.log $(CLIP_EQUIV_PORT_BAD)/equiv.make.log
	@python3 scripts/bad_inputs.py gate --netlist $(CLIP_LAYOUT).v --register '$(CLIP_PORT_REGISTER)' \
	  --liberty $(EQUIV_LIBS) --out $(CLIP_EQUIV_PORT_BAD)/gate.v \
	  || { echo "CHECK clip-equiv-port-bad FAIL: no cell changed at the D pin of $(CLIP_PORT_REGISTER)"; exit 1; }
	@$(MAKE) --no-print-directory equiv-final EQUIV_NETLIST=$(CLIP_EQUIV_PORT_BAD)/gate.v EQUIV_OUT=$(CLIP_EQUIV_PORT_BAD)/equiv \
	  EQUIV_FILES="$(CLIP_FILES)" EQUIV_HINTS="$(EQUIV_CLIP_HINTS)" > $(CLIP_EQUIV_PORT_BAD)/equiv.make.log 2>&1; \
	log=$(CLIP_EQUIV_PORT_BAD)/equiv/eqcheck.log; \
	check=$$(grep -h '^CHECK equiv-final' $(CLIP_EQUIV_PORT_BAD)/equiv.make.log | cut -c1-150); \
	port=$$(grep -o 'Found difference for PO: [^ ]*' $$log 2>/dev/null | head -1 | cut -d' ' -f5); \
	frames=$$(grep -o '"frames":[0-9]*' $(CLIP_EQUIV_PORT_BAD)/equiv/report.json 2>/dev/null | head -1 | cut -d: -f2); \
	if ! grep -q '^CHECK equiv-final FAIL: ended with 1, Verdict: NOT-EQUIVALENT' $(CLIP_EQUIV_PORT_BAD)/equiv.make.log; then \
	  echo "CHECK clip-equiv-port-bad FAIL: the proof did not end NOT-EQUIVALENT with exit 1: $${check:-no verdict}"; exit 1; fi; \
	if [ ! -s $$log ]; then echo "CHECK clip-equiv-port-bad FAIL: no checker log $$log"; exit 1; fi; \
	if [ -z "$$port" ] || [ -z "$$frames" ]; then \
	  echo "CHECK clip-equiv-port-bad FAIL: NOT-EQUIVALENT without a traced port and frame count, see $$log"; exit 1; fi; \
	if ! grep -q -E "^ *output +(\[[0-9]+:[0-9]+\] +)?$$(echo "$$port" | sed 's/\[.*//');" $(CLIP_EQUIV_PORT_BAD)/gate.v; then \
	  echo "CHECK clip-equiv-port-bad FAIL: the trace ends at $$port, which is no output port of the top"; exit 1; fi; \
	grep -h -E 'Found difference for PO|Verdict' $$log | cut -c1-200; \
	echo "CHECK clip-equiv-port-bad PASS: NOT-EQUIVALENT (exit 1), counterexample at port $$port after $$frames frames"
