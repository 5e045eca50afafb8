#!/bin/sh
# Proves a netlist of the flow equal to the RTL in functional mode. eqcheck
# refuses paths through links and inputs in its own folder, so it runs in the
# real work folder with its inputs in in/ below it.
set -eu
netlist=$1
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# The scan outputs carry nothing in func, so they leave both designs. A patched
# copy of the sources comes in EQUIV_FILES, with its synthesis's hints in
# EQUIV_HINTS.
gatesyn ref --top "$DESIGN_TOP" $(for p in $DESIGN_PARAMETERS; do printf -- '-G %s ' "$p"; done) \
    $(for lib in $LIB_SLOW $LIB_MACRO; do printf -- '--lib %s ' "$lib"; done) \
    --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" ${EQUIV_FILES:-$DESIGN_FILES}

# CANDIDATE
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"^(\s*)output(\s+\[3:0\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

# HINTS
cp -r "${EQUIV_HINTS:-$SYNTH_DIR/stages}" "$work/in/stages"

# JOB
dont_care=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    dont_care=dont_care
fi
libraries=$(for lib in $EQUIV_LIBS $LIB_MACRO; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $dont_care
coarse_cells: true
clock: [clk, pclk]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $FLOW_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# PROOF
# Only exit 0 is a proof; 2 is no answer and fails like a difference.
cd "$work"
eqcheck --config job.yaml
