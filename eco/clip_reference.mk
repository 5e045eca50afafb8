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

# STOPS OF THE NETLIST TOOLS
# Each stop of the comparison and of the reference must end a run on a copy
# of its real input with one edit, with its own message. The gate that drives
# the data pin of u_config.clip has one input tied low, u_config.clip is
# mapped to a flop with Q only, one new cell of the patch also drives the
# output net of another, and one new cell loses an input. The gate and the
# new cells are named as in the present synthesis and patch. A new synthesis
# may rename them, and the check then fails on an edit that did not take.
CLIP_STOPS_DIR   := $(CLIP_REF_DIR)/stops
CLIP_STOP_CONES   = $(CPU_PIN) python3 eco/clip/cones.py --release $(SYNTH_NETLIST) $(CLIP_CONES_ARGS) --clock $(CLIP_CLOCKS)
CLIP_STOP_TIED   := _097286_/A2
CLIP_STOP_FLOP   := u_config.clip=DFFHQx4_ASAP7_75t_L
CLIP_STOP_DRIVER := clip_eco_3=clip_eco_net_2
CLIP_STOP_OPEN   := clip_eco_1/B1

.PHONY: clip-stops-bad
clip-stops-bad: $(CLIP_REFERENCE)
	@mkdir -p $(addprefix $(CLIP_STOPS_DIR)/,constant flop drivers unconnected)

# constant input
	@sed "/^  [A-Za-z0-9_]* $(firstword $(subst /, ,$(CLIP_STOP_TIED))) ($$/,/^  );$$/s/^    \.$(lastword $(subst /, ,$(CLIP_STOP_TIED)))([^)]*)/    .$(lastword $(subst /, ,$(CLIP_STOP_TIED)))(1'b0)/" \
	  $(CLIP_NETLIST) > $(CLIP_STOPS_DIR)/constant/$(DESIGN_TOP).v
	@if cmp -s $(CLIP_STOPS_DIR)/constant/$(DESIGN_TOP).v $(CLIP_NETLIST); then \
	  echo "CHECK clip-stops-bad FAIL: $(CLIP_STOP_TIED) was not tied"; exit 1; fi
	@if $(CLIP_STOP_CONES) --patched $(CLIP_STOPS_DIR)/constant/$(DESIGN_TOP).v --out $(CLIP_STOPS_DIR)/constant \
	  > $(CLIP_STOPS_DIR)/constant/cones.log 2>&1 \
	  || ! grep -qxF 'cones: patched ties $(CLIP_STOP_TIED) to a constant, which is not modelled' $(CLIP_STOPS_DIR)/constant/cones.log; then \
	  echo "CHECK clip-stops-bad FAIL: the constant input stop did not fire, see $(CLIP_STOPS_DIR)/constant/cones.log"; exit 1; fi

# new flop without QN
	@sed '/^  DFFHQNx[0-9]_ASAP7_75t_[A-Z]* \\$(firstword $(subst =, ,$(CLIP_STOP_FLOP)))\$$_[A-Z_]*  ($$/,/^  );$$/{s/^  DFFHQNx[0-9]_ASAP7_75t_[A-Z]* /  $(lastword $(subst =, ,$(CLIP_STOP_FLOP))) /;s/^    \.QN(/    .Q(/;}' \
	  $(CLIP_NETLIST) > $(CLIP_STOPS_DIR)/flop/$(DESIGN_TOP).v
	@if cmp -s $(CLIP_STOPS_DIR)/flop/$(DESIGN_TOP).v $(CLIP_NETLIST); then \
	  echo "CHECK clip-stops-bad FAIL: $(firstword $(subst =, ,$(CLIP_STOP_FLOP))) was not remapped"; exit 1; fi
	@if $(CLIP_STOP_CONES) --patched $(CLIP_STOPS_DIR)/flop/$(DESIGN_TOP).v --out $(CLIP_STOPS_DIR)/flop \
	  > $(CLIP_STOPS_DIR)/flop/cones.log 2>&1 \
	  || ! grep -qxF 'cones: the new register $(subst =, is a ,$(CLIP_STOP_FLOP)); the patch writes QN flops only' $(CLIP_STOPS_DIR)/flop/cones.log; then \
	  echo "CHECK clip-stops-bad FAIL: the QN stop did not fire, see $(CLIP_STOPS_DIR)/flop/cones.log"; exit 1; fi

# two drivers of a new net
	@sed '/^cell $(firstword $(subst =, ,$(CLIP_STOP_DRIVER))) /s/ Y=new:[^ ]*/ Y=new:$(lastword $(subst =, ,$(CLIP_STOP_DRIVER)))/' \
	  $(CLIP_REF_DIR)/cones/patch.txt > $(CLIP_STOPS_DIR)/drivers/patch.txt
	@if cmp -s $(CLIP_STOPS_DIR)/drivers/patch.txt $(CLIP_REF_DIR)/cones/patch.txt; then \
	  echo "CHECK clip-stops-bad FAIL: $(firstword $(subst =, ,$(CLIP_STOP_DRIVER))) was not given a second net"; exit 1; fi
	@if $(CPU_PIN) $(CLIP_REFERENCE_BUILD) --patch $(CLIP_STOPS_DIR)/drivers/patch.txt --out $(CLIP_STOPS_DIR)/drivers/$(DESIGN_TOP).v \
	  > $(CLIP_STOPS_DIR)/drivers/reference.log 2>&1 \
	  || ! grep -qx 'reference: $(firstword $(subst =, ,$(CLIP_STOP_DRIVER)))/Y and [^ ]* would both drive $(lastword $(subst =, ,$(CLIP_STOP_DRIVER)))' \
	  $(CLIP_STOPS_DIR)/drivers/reference.log; then \
	  echo "CHECK clip-stops-bad FAIL: the two-drivers stop did not fire, see $(CLIP_STOPS_DIR)/drivers/reference.log"; exit 1; fi

# unconnected input
	@sed '/^cell $(firstword $(subst /, ,$(CLIP_STOP_OPEN))) /s/ $(lastword $(subst /, ,$(CLIP_STOP_OPEN)))=[^ ]*//' \
	  $(CLIP_REF_DIR)/cones/patch.txt > $(CLIP_STOPS_DIR)/unconnected/patch.txt
	@if cmp -s $(CLIP_STOPS_DIR)/unconnected/patch.txt $(CLIP_REF_DIR)/cones/patch.txt; then \
	  echo "CHECK clip-stops-bad FAIL: $(CLIP_STOP_OPEN) was not left out"; exit 1; fi
	@if $(CPU_PIN) $(CLIP_REFERENCE_BUILD) --patch $(CLIP_STOPS_DIR)/unconnected/patch.txt --out $(CLIP_STOPS_DIR)/unconnected/$(DESIGN_TOP).v \
	  > $(CLIP_STOPS_DIR)/unconnected/reference.log 2>&1 \
	  || ! grep -qxF 'reference: $(subst /, leaves the input ,$(CLIP_STOP_OPEN)) unconnected' $(CLIP_STOPS_DIR)/unconnected/reference.log; then \
	  echo "CHECK clip-stops-bad FAIL: the unconnected-input stop did not fire, see $(CLIP_STOPS_DIR)/unconnected/reference.log"; exit 1; fi

	@echo "CHECK clip-stops-bad PASS: the comparison stopped on the constant input $(CLIP_STOP_TIED) and on $(firstword $(subst =, ,$(CLIP_STOP_FLOP))) without QN," \
	  "the reference on two drivers of $(lastword $(subst =, ,$(CLIP_STOP_DRIVER))) and on the unconnected input $(CLIP_STOP_OPEN)"
