import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader  # noqa: E402
from cones import read_liberty  # noqa: E402


def verdict(status, text):
    print(f"CHECK clip-removed {status}: {text}")
    sys.exit(0 if status == "PASS" else 1)


def unloaded(path, cells):
    design = reader.read(path)
    design.instances = [inst for inst in design.instances if inst.master in cells]
    design.index(lambda master: cells[master].outputs())
    names = {inst.name for inst in design.instances}
    idle = set()
    for inst in design.instances:
        outputs = [net for pin in cells[inst.master].outputs() for net in inst.pins.get(pin, []) if net]
        if outputs and not any(design.loads.get(net) for net in outputs):
            idle.add(inst.name)
    return names, idle


parser = argparse.ArgumentParser(description="Cells removed by the ECO against the frozen check and the netlists")
parser.add_argument("--removed", required=True)
parser.add_argument("--unbuffered", required=True, help="repair buffers taken out again")
parser.add_argument("--config", required=True)
parser.add_argument("--start", required=True, help="netlist of the start layout")
parser.add_argument("--final", required=True, help="netlist of the ECO layout")
parser.add_argument("--liberty", nargs="+", required=True)
args = parser.parse_args()

with open(args.removed) as handle:
    removed = {line.split()[0] for line in handle if line.strip()}
with open(args.unbuffered) as handle:
    unbuffered = {line.split()[0] for line in handle if line.strip()}
with open(args.config, "rb") as handle:
    listed = {name for name in tomllib.load(handle)["frozen"]["except"] if re.fullmatch(r"_\d+_|[a-z]+\d+", name)}
if removed != listed:
    verdict("FAIL", "removed but not excepted: " + " ".join(sorted(removed - listed)[:10])
            + "; excepted but not removed: " + " ".join(sorted(listed - removed)[:10]))

# Every removed cell was a start cell and is gone, and the ECO leaves no cell
# without a load that the start layout did not have.
cells = {}
for path in args.liberty:
    read_liberty(path, cells)
start, start_idle = unloaded(args.start, cells)
final, final_idle = unloaded(args.final, cells)
if removed - start or removed & final:
    verdict("FAIL", "removed cells not in the start layout or still in the ECO layout: "
            + " ".join(sorted((removed - start) | (removed & final))[:10]))
# Repair buffers that the ECO takes out again were never start cells, so the
# frozen check has no change to except for them.
if unbuffered & (start | final | listed):
    verdict("FAIL", "repair buffers taken out that are start cells, excepted or still in the ECO layout: "
            + " ".join(sorted(unbuffered & (start | final | listed))[:10]))
if start - final - removed:
    verdict("FAIL", "start cells missing from the ECO layout and not listed: " + " ".join(sorted(start - final - removed)[:10]))
if final_idle - start_idle:
    verdict("FAIL", "cells without a load after the ECO: " + " ".join(sorted(final_idle - start_idle)[:10]))
verdict("PASS", f"{len(removed)} start cells removed, each excepted by name in the frozen check, and {len(unbuffered)} repair buffers; "
        f"{len(final_idle)} cell without a load, as in the start layout")
