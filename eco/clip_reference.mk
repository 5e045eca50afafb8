# PROOF REFERENCE OF RELEASE 1.2
# Sign-off proves the ECO layout against files.synth. A fresh synthesis of the
# whole patched copy maps the untouched step multiplier with other adders than
# the release did, and a register-by-register proof cannot match the two. The
# reference is therefore made as an ECO's incremental synthesis makes it: the
# release synthesis kept cell for cell, and the cones that the change touches
# taken from the patched synthesis by the same cone comparison as the ECO.
CLIP_REF_DIR    := $(CLIP_DIR)/reference
CLIP_REFERENCE  := $(CLIP_REF_DIR)/$(DESIGN_TOP).v
CLIP_REF_LOGS   := $(CLIP_REF_DIR)/logs
CLIP_REFERENCE_BUILD = python3 eco/clip/reference.py --release $(SYNTH_NETLIST) --cones $(CLIP_REF_DIR)/cones/cones.tsv \
                       --liberty $(CLIP_LIBERTY)

.PHONY: clip-reference clip-reference-bad clip-reference-check clip-reference-check-bad

clip-reference: $(CLIP_REFERENCE)

$(CLIP_REF_DIR)/reference.stamp: $(CLIP_NETLIST) $(SYNTH_NETLIST) FORCE
	@mkdir -p $(CLIP_REF_LOGS)
	@$(STAMP) $@ $(SYNTH_NETLIST) $(CLIP_NETLIST) eco/clip/cones.py eco/clip/reference.py scripts/netlist.py \
	  -- $(SETTINGS_CLIP) $(CLIP_LIBERTY)

$(CLIP_REFERENCE): $(CLIP_REF_DIR)/reference.stamp
	$(CPU_PIN) python3 eco/clip/cones.py --release $(SYNTH_NETLIST) $(CLIP_CONES_ARGS) --patched $(CLIP_NETLIST) \
	  --clock $(CLIP_CLOCKS) --out $(CLIP_REF_DIR)/cones > $(CLIP_REF_LOGS)/1_cones.log 2>&1 \
	  || (tail -20 $(CLIP_REF_LOGS)/1_cones.log; exit 1)
	$(CLIP_REFERENCE_BUILD) --patch $(CLIP_REF_DIR)/cones/patch.txt --out $@ > $(CLIP_REF_LOGS)/2_reference.log 2>&1 \
	  || (tail -20 $(CLIP_REF_LOGS)/2_reference.log; exit 1)
	@tail -1 $(CLIP_REF_LOGS)/2_reference.log

# A patch that leaves one changed register on its release cone must stop.
CLIP_REF_BAD_REGISTER := u_bridge.rdata[3]

clip-reference-bad: $(CLIP_REFERENCE)
	@mkdir -p $(CLIP_REF_DIR)/bad
	@python3 -c 'import sys; [sys.stdout.write(line) for line in open(sys.argv[1]) if not line.startswith("reconnect " + sys.argv[2].replace("[", "\\[").replace("]", "\\]") + "$$")]' \
	  $(CLIP_REF_DIR)/cones/patch.txt '$(CLIP_REF_BAD_REGISTER)' > $(CLIP_REF_DIR)/bad/patch.txt
	@if cmp -s $(CLIP_REF_DIR)/bad/patch.txt $(CLIP_REF_DIR)/cones/patch.txt; then \
	  echo "CHECK clip-reference-bad FAIL: the cone was not left out"; exit 1; fi
	@if $(CLIP_REFERENCE_BUILD) --patch $(CLIP_REF_DIR)/bad/patch.txt --out $(CLIP_REF_DIR)/bad/$(DESIGN_TOP).v \
	  > $(CLIP_REF_DIR)/bad/reference.log 2>&1; then \
	  echo "CHECK clip-reference-bad FAIL: a reference without the cone of $(CLIP_REF_BAD_REGISTER) was written"; exit 1; fi
	@grep -qF 'keep their release cones: $(CLIP_REF_BAD_REGISTER)' $(CLIP_REF_DIR)/bad/reference.log \
	  || { echo "CHECK clip-reference-bad FAIL: see $(CLIP_REF_DIR)/bad/reference.log"; exit 1; }
	@echo "CHECK clip-reference-bad PASS: $$(tail -1 $(CLIP_REF_DIR)/bad/reference.log)"

# PROOF OF THE REFERENCE AGAINST THE PATCHED SYNTHESIS
# Every register's next state and clock source, every output, macro input and
# clock-gate enable by signatures, with a seed and a pattern count of its own
# so that the check does not replay the construction. z3 proves the next
# state of every register of the units that the patch touches, and every
# point whose cone reads one of those registers. z3 gave no answer on the
# untouched basis registers u_front.u_basis.low_i[14] (in 120 s) and
# high_i[14] (in 60 s), so the rest keeps to signatures; the step mantissa is
# proved exhaustively by clip-prove.
CLIP_REF_COMPARE = $(CPU_PIN) python3 eco/clip/cones.py --patched $(CLIP_NETLIST) --liberty $(CLIP_LIBERTY) \
                   --prove $(CLIP_PROVE) --prove-readers --expect --dropped $(CLIP_DROPPED) --seed 7 --patterns 8192

clip-reference-check: $(CLIP_REFERENCE)
	@mkdir -p $(CLIP_REF_DIR)/check
	@$(CLIP_REF_COMPARE) --release $(CLIP_REFERENCE) --out $(CLIP_REF_DIR)/check > $(CLIP_REF_DIR)/check.log 2>&1; status=$$?; \
	summary=$$(grep -m1 'release registers' $(CLIP_REF_DIR)/check.log | sed 's/^cones: //; s/release registers/registers in the reference/; s/ patched/ in the patched synthesis/'); \
	proofs=$$(grep -m1 'proofs with z3' $(CLIP_REF_DIR)/check.log); \
	if [ $$status = 0 ] && echo "$$summary" | grep -q ', 0 new, 0 changed$$'; then \
	  echo "CHECK clip-reference-check PASS: $$summary; $${proofs#cones: }"; \
	else echo "CHECK clip-reference-check FAIL: $$(tail -1 $(CLIP_REF_DIR)/check.log | cut -c1-200)"; exit 1; fi

# The release synthesis itself, without the patch, must fail the comparison,
# and so must the reference with one register read on another clock gate.
CLIP_REF_MOVED := u_config.errors[0]=u_bridge.cfg_wdata[15]

clip-reference-check-bad: $(CLIP_REFERENCE)
	@mkdir -p $(CLIP_REF_DIR)/check-bad
	@if $(CLIP_REF_COMPARE) --release $(SYNTH_NETLIST) --out $(CLIP_REF_DIR)/check-bad > $(CLIP_REF_DIR)/check-bad.log 2>&1; then \
	  echo "CHECK clip-reference-check-bad FAIL: the release synthesis passed as the reference"; exit 1; fi
	@grep -q 'registers differ that the change does not explain' $(CLIP_REF_DIR)/check-bad.log \
	  || { echo "CHECK clip-reference-check-bad FAIL: see $(CLIP_REF_DIR)/check-bad.log"; exit 1; }
	@if $(CLIP_REF_COMPARE) --release $(CLIP_REFERENCE) --move-clock '$(CLIP_REF_MOVED)' --out $(CLIP_REF_DIR)/check-bad \
	  > $(CLIP_REF_DIR)/check-bad-clock.log 2>&1; then \
	  echo "CHECK clip-reference-check-bad FAIL: a register on another clock gate passed"; exit 1; fi
	@grep -qF 'clock of $(firstword $(subst =, ,$(CLIP_REF_MOVED)))' $(CLIP_REF_DIR)/check-bad-clock.log \
	  || { echo "CHECK clip-reference-check-bad FAIL: see $(CLIP_REF_DIR)/check-bad-clock.log"; exit 1; }
	@echo "CHECK clip-reference-check-bad PASS: $$(tail -1 $(CLIP_REF_DIR)/check-bad.log | cut -c1-120); $$(tail -1 $(CLIP_REF_DIR)/check-bad-clock.log | cut -c1-100)"
