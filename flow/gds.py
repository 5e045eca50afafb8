import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    def_file, gds_file = sys.argv[1:]
    env = os.environ

    # LAYER MAP AND LEF VIEWS
    # The technology's reader options carry the kit's layer map. LEF paths are
    # given whole, since the technology would take them from the DEF's folder.
    technology = db.Technology()
    technology.load(env["KLAYOUT_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [env["TECH_LEF"]] + env["SC_LEF"].split() + env["MACRO_LEF"].split()
    config.read_lef_with_def = False

    # CELL LAYOUTS
    # The cells come from the kit's GDS and stay instances. The macros have no
    # layout, so their cells are left empty.
    config.macro_layout_files = env["CELL_GDS"].split()
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    empty = env.get("GDS_ALLOW_EMPTY", "").split()
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if any(cell.name.startswith(prefix) for prefix in empty):
            cell.clear()
        elif cell.is_empty():
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds.py: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

    # No dates in the stream, so that the same DEF always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"gds.py: {gds_file}, top {top.name}, {len(list(top.each_child_cell()))} cell kinds")


main()
