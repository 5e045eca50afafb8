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
# The ladder of the first folder pairs the registers, and the checker drops it
# whole if the netlist holds a register that it removed. An ECO layout keeps
# every register of the synthesis it started from, so such a register takes
# its line from the ladder of a later folder (the release's) that kept it
# under the same name. The checker takes one ladder only.
set -- ${EQUIV_HINTS:-$SYNTH_DIR/stages}
cp -r "$1" "$work/in/stages"
shift
python3 - "$work/in/stages/ladder.txt" "$work/in/net.v" "$@" <<'PYTHON'
import re
import sys

ladder, netlist, folders = sys.argv[1], sys.argv[2], sys.argv[3:]
instances = {name.lstrip("\\") for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", open(netlist).read(), re.M)}
lines = open(ladder).read().splitlines()
for folder in folders:
    kept = {}
    for line in open(f"{folder}/ladder.txt").read().splitlines():
        fields = line.split("\t")
        if len(fields) == 6 and fields[1] == "kept" and fields[2] in instances:
            kept[fields[0]] = line
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 6 and not line.startswith(("#", "stage\t")) and fields[1] != "kept" and fields[0] in kept:
            lines[index] = kept[fields[0]]
            print(f"hints: {fields[0]} ({fields[1]} {fields[5]}) takes its line from {folder}")
open(ladder, "w").write("\n".join(lines) + "\n")
PYTHON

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
status=0
eqcheck --config job.yaml || status=$?

# PAIRS AND POINTS
# Under mode replace the registers are free, and a pass names no pairs. The
# proof stands only if the ladder served, every register of the netlist is
# the kept cell of an RTL bit there, every RTL bit is kept or removed by
# synthesis, and every compare point of the reference was compared. The last
# line repeats the verdict for make.
python3 - "$status" $EQUIV_LIBS $LIB_MACRO <<'PYTHON'
import gzip
import json
import re
import sys

status, libraries = int(sys.argv[1]), sys.argv[2:]

# storage cells of the libraries
storage = set()
for library in libraries:
    cell, kinds = None, set()
    opener = gzip.open if library.endswith(".gz") else open
    with opener(library, "rt") as handle:
        for line in list(handle) + ["cell (end)"]:
            found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                if kinds & {"ff", "latch"} and "clock_gating_integrated_cell" not in kinds:
                    storage.add(cell)
                cell, kinds = found.group(1), set()
            found = re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line)
            if found:
                kinds.add(found.group(1))

# registers of the netlist
registers = set()
for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open("in/net.v").read(), re.M):
    if cell in storage:
        registers.add(name.lstrip("\\"))

# register bits of the reference, and the cells that hold them
reference = open("in/ref.v").read()
ranges = {}
for high, low, name in re.findall(r"^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", reference, re.M):
    ranges[name.lstrip("\\")] = (int(high), int(low)) if high else None
bits, cells = set(), {}
for instance, pins in re.findall(r"\\\$\w*(?:dff|dlatch)\w*\s+#\(.*?\)\s+(\S+)\s+\((.*?)\);", reference, re.S):
    found = re.search(r"\.Q\((\\\S+|\w+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)", pins)
    if not found:
        sys.exit(f"equiv.sh: the register {instance} of the reference has no plain Q net")
    name = found.group(1).lstrip("\\")
    if found.group(2) is not None:
        span = (int(found.group(2)), int(found.group(3) or found.group(2)))
    else:
        span = ranges.get(name)
    if span is None:
        bits.add(name)
        cells[instance.lstrip("\\")] = (name, None)
    else:
        bits.update(f"{name}[{bit}]" for bit in range(min(span), max(span) + 1))
        cells[instance.lstrip("\\")] = (name, min(span))

def source(point):
    found = re.match(r"(\S+?)\[(\d+)\]", point)
    if found and found.group(1) in cells:
        name, low = cells[found.group(1)]
        return name if low is None else f"{name}[{low + int(found.group(2))}]"
    return point

# pairs by the ladder
kept, removed = {}, {}
for line in open("in/stages/ladder.txt").read().splitlines():
    fields = line.split("\t")
    if len(fields) != 6 or line.startswith(("#", "stage\t")):
        continue
    if fields[1] == "kept":
        kept[fields[0]] = fields[2]
    else:
        removed[fields[0]] = f"{fields[1]} {fields[5]}".strip()
problems = []
alone = sorted(registers - set(kept.values()))
if alone:
    problems.append(f"netlist registers without an RTL bit ({len(alone)}): {', '.join(alone[:4])}")
lost = sorted(bit for bit, instance in kept.items() if instance not in registers)
if lost:
    problems.append(f"kept RTL bits without a register in the netlist ({len(lost)}): {', '.join(lost[:4])}")
unknown = sorted(bits - set(kept) - set(removed))
if unknown:
    problems.append(f"RTL bits missing from the ladder ({len(unknown)}): {', '.join(unknown[:4])}")
stale = sorted((set(kept) | set(removed)) - bits)
if stale:
    problems.append(f"ladder lines that name no RTL bit ({len(stale)}): {', '.join(stale[:4])}")
reasons = {}
for reason in removed.values():
    reasons[reason] = reasons.get(reason, 0) + 1
print(f"registers: {len(registers & set(kept.values()))} of {len(registers)} in the netlist paired with RTL bits, "
      f"{len(bits)} RTL bits, removed by synthesis: "
      + (", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items())) or "none"))
for problem in problems:
    print(f"registers: {problem}")

# the report
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    report = {}
hints = report.get("hints", "")
found = re.search(r"(\d+) compare points are not decided: (.*)", hints)
if found:
    undecided = [source(point.split("@")[0]) for point in found.group(2).split(", ")]
    print(f"hints: the ladder left {found.group(1)} points undecided: {', '.join(undecided)}")
if status != 0:
    if found and status == 2:
        print(f"Verdict: {report.get('verdict')} (exit {status}): the ladder left {found.group(1)} points "
              f"undecided, {', '.join(undecided[:3])} and more")
    sys.exit(status)

if not report:
    problems.append("no report.json")
elif report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    problems.append(f"the report reads {report.get('verdict')}")
if report and "ladder: it served" not in hints:
    problems.append("the ladder did not serve, so no pairs stand behind the proof")
comparison = report.get("comparison", {})
designs = report.get("designs", [])
golden = designs[0].get("compare_points", {}) if designs else {}
if not golden.get("collected") or comparison.get("compare_points_compared") != golden.get("collected"):
    problems.append(f"{comparison.get('compare_points_compared')} of {golden.get('collected')} compare points compared")
for design in designs:
    points = design.get("compare_points", {})
    left = {key: points.get(key) for key in ("one_sided", "agreed_open", "open", "broken")}
    left.update(points.get("skipped", {}))
    left = {key: count for key, count in left.items() if count}
    if left:
        problems.append(f"{design.get('role')} points not proved: " + ", ".join(f"{count} {key}" for key, count in left.items()))
if problems:
    print(f"Verdict: NOT PROVED (exit 1): {problems[0]}")
    sys.exit(1)
print(f"Verdict: EQUIVALENT (exit 0): {comparison['compare_points_compared']} of {golden['collected']} compare points "
      f"proved, {len(registers)} of {len(registers)} registers paired by the ladder, {len(removed)} RTL bits removed")
PYTHON
