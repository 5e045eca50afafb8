import argparse
import glob
import os
import re
import sys

import klayout.db as db

# WINDOWS OF ONE DRC DRAW AGAINST THE ECO'S NEW CELLS
# Sign-off writes each window of a draw as a GDS of the whole die that holds
# only the cells meeting the window. The extent of the cells' own layers
# (not the die boundary, not the rails that span a row) is taken as the
# window, and a new cell whose origin lies in it counts as drawn.
CELL_LAYERS = {(100, 0), (17, 0)}

parser = argparse.ArgumentParser(description="DRC windows of sign-off's draws that hold new cells of the ECO")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cells", required=True, help="new_cells.tsv of the ECO")
parser.add_argument("--draw", nargs="+", required=True, help="LABEL=FOLDER of a drc check")
args = parser.parse_args()

with open(args.cells) as handle:
    new = {line.split("\t")[0].replace("\\", "") for line in handle.read().splitlines()[1:] if line.strip()}
with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
places = {}
for found in re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    name = found.group(1).replace("\\", "")
    if name in new:
        places[name] = (int(found.group(2)) / units, int(found.group(3)) / units)
if set(places) != new:
    sys.exit(f"{len(new - set(places))} new cells have no placement in {args.def_file}")

covered = set()
for draw in args.draw:
    label, folder = draw.split("=", 1)
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda path: int(re.findall(r"\d+", os.path.basename(path))[0]))
    if not files:
        sys.exit(f"no windows in {folder}")
    hits = []
    drawn = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in CELL_LAYERS:
                box += top.dbbox_per_layer(index)
        if box.empty():
            sys.exit(f"{path} holds no cell layer")
        inside = [name for name, (x, y) in places.items() if box.contains(db.DPoint(x, y))]
        drawn.update(inside)
        covered.update(inside)
        if inside:
            hits.append((os.path.basename(path), box, len(inside)))
    print(f"{label}: {len(files)} windows, {len(hits)} with new cells, "
          f"{len(drawn)} of the {len(new)} new cells in them")
    for name, box, count in hits:
        print(f"  {name}: x {box.left:.1f} to {box.right:.1f}, y {box.bottom:.1f} to {box.top:.1f} um, {count} new cells")
print(f"all draws: {len(covered)} of the {len(new)} new cells in a drawn window")
