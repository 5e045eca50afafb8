#!/usr/bin/env python3
import json
import math
import os
import re
import sys

# GRID
# Macro corners sit on 0.432 um in x (sites and M5 tracks agree) and 2.16 um in y
# (eight rows, where the macros' M4 pins fall on M4 tracks).
GRID_X = 0.432
GRID_Y = 2.16

# MACRO ROLES
# Each macro is found by its master and the hierarchy above it. The role sets its
# place: side of the die and the edge its pins face.
ROLES = [
    ("delay_b3", "fakeregfile_64x64", r"u_front[./]u_chan_b3[./]"),
    ("delay_b5", "fakeregfile_64x64", r"u_front[./]u_chan_b5[./]"),
    ("delay_rx", "fakeregfile_64x64", r"u_front[./]u_chan_rx[./]"),
    ("history", "fakeram7_256x32", r"u_kernel[./]u_history[./]u_bank(\d+)[./]"),
    ("weights", "fakeregfile_64x64", r"u_kernel[./]u_weights[./]u_bank(\d+)[./]"),
]
ROLE_COUNT = {"delay_b3": 1, "delay_b5": 1, "delay_rx": 1, "history": 4, "weights": 2}

# PIN GROUPS
# Edge and stretch of each interface, as shares of that edge's length.
PIN_GROUPS = [
    ("reference", "left", 0.25, 0.65, ["ref_valid", "ref_i", "ref_q"]),
    ("receive", "right", 0.52, 0.86, ["rx_valid", "rx_i", "rx_q"]),
    ("clean", "right", 0.14, 0.48, ["clean_valid", "clean_i", "clean_q"]),
    ("apb", "bottom", 0.03, 0.36,
     ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot",
      "prdata", "pready", "pslverr"]),
    ("apb_clock", "bottom", 0.37, 0.39, ["pclk", "presetn"]),
    ("core_clock", "bottom", 0.40, 0.42, ["clk", "rst_n"]),
    ("test", "bottom", 0.62, 0.74, ["scan_en", "test_mode", "scan_in", "scan_out"]),
]


def snap(value, grid, how=math.floor):
    return round(how(value / grid + 1e-9) * grid, 4)


def bit_order(port):
    found = re.match(r"(.*)\[(\d+)\]$", port)
    return (found.group(1), int(found.group(2))) if found else (port, -1)


def classify(macros):
    placed = {}
    for macro in macros:
        for role, master, pattern in ROLES:
            found = re.search(pattern, macro["name"])
            if macro["master"] == master and found:
                index = int(found.group(1)) if found.groups() else 0
                placed.setdefault(role, []).append((index, macro))
                break
        else:
            sys.exit(f"plan.py: macro {macro['name']} ({macro['master']}) fits no role")
    for role, count in ROLE_COUNT.items():
        if len(placed.get(role, [])) != count:
            names = [m["name"] for _, m in placed.get(role, [])]
            sys.exit(f"plan.py: role {role} wants {count} macros, found {names}")
    return {role: [m for _, m in sorted(items, key=lambda item: item[0])]
            for role, items in placed.items()}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: plan.py MEASURE.json PLAN.tcl PLAN.json")
    with open(sys.argv[1]) as handle:
        measure = json.load(handle)

    die_width, die_height = (float(v) for v in os.environ["DIE_SIZE"].split())
    margin = float(os.environ["CORE_MARGIN"])
    halo = float(os.environ["MACRO_HALO"])
    channel = float(os.environ["MACRO_CHANNEL"])
    strip = float(os.environ["EAST_STRIP"])
    band = float(os.environ["EAST_REGISTER_BAND"])
    site_width = measure["site_width"]
    row_height = measure["row_height"]

    # OUTLINE
    # The die is fixed; the core is what the margin leaves, and it must hold
    # whole sites and rows.
    cell_area = measure["cell_area"] + measure["scan_area"]
    macro_area = sum(m["width"] * m["height"] for m in measure["macros"])
    width = round(die_width - 2 * margin, 4)
    height = round(die_height - 2 * margin, 4)
    sites = round(width / site_width)
    rows = round(height / row_height)
    if abs(sites * site_width - width) > 1e-6 or abs(rows * row_height - height) > 1e-6:
        sys.exit(f"plan.py: a core of {width} x {height} um holds no whole number of sites and rows")
    for value, grid in ((die_width, GRID_X), (die_height, GRID_Y)):
        if abs(value / grid - round(value / grid)) > 1e-6:
            sys.exit(f"plan.py: the die side {value} um is off the {grid} um grid")

    # MACROS
    roles = classify(measure["macros"])
    placements = []
    channels = []

    def place(macro, x, y, orient):
        placements.append((macro["name"], round(margin + x, 4), round(margin + y, 4), orient))

    def north(macro):
        return snap(height - macro["height"], GRID_Y)

    def pin_channel(x, y, macro, side):
        x_low = x + macro["width"] if side == "east" else x - channel
        channels.append((round(margin + x_low, 4), round(margin + y, 4),
                         round(margin + x_low + channel, 4),
                         round(margin + y + macro["height"], 4)))

    # Delay lines b3 and b5 at the north-west corner, pins east, the b3 pins
    # facing a channel in front of b5.
    b3 = roles["delay_b3"][0]
    b5 = roles["delay_b5"][0]
    place(b3, 0.0, north(b3), "MY")
    pin_channel(0.0, north(b3), b3, "east")
    x_b5 = snap(b3["width"] + channel, GRID_X, math.ceil)
    place(b5, x_b5, north(b5), "MY")
    pin_channel(x_b5, north(b5), b5, "east")

    # History banks as two facing pairs at the north edge, centred over the
    # register file, each pair around its own channel.
    history = roles["history"]
    bank_width = history[0]["width"]
    pair_width = 2 * bank_width + channel
    gap = 2 * halo
    x = snap(width / 2 - (2 * pair_width + gap) / 2, GRID_X)
    for pair in (history[0:2], history[2:4]):
        place(pair[0], x, north(pair[0]), "MY")
        pin_channel(x, north(pair[0]), pair[0], "east")
        x_right = snap(x + bank_width + channel, GRID_X, math.ceil)
        place(pair[1], x_right, north(pair[1]), "R0")
        x = snap(x_right + bank_width + gap, GRID_X, math.ceil)

    # Weight banks as a facing pair on the south edge, below the lanes.
    weights = roles["weights"]
    x = snap(width / 2 - (2 * weights[0]["width"] + channel) / 2, GRID_X)
    place(weights[0], x, 0.0, "MY")
    pin_channel(x, 0.0, weights[0], "east")
    place(weights[1], snap(x + weights[0]["width"] + channel, GRID_X, math.ceil), 0.0, "R0")

    # Receive delay line at the north edge, west of the east strip, pins west.
    rx = roles["delay_rx"][0]
    x_rx = snap(width - strip - rx["width"] - halo, GRID_X)
    place(rx, x_rx, north(rx), "R0")
    pin_channel(x_rx, north(rx), rx, "west")

    # FIT
    boxes = []
    sizes = {m["name"]: m for m in measure["macros"]}
    for name, x, y, _ in placements:
        box = (x - margin, y - margin, x - margin + sizes[name]["width"], y - margin + sizes[name]["height"])
        if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > width + 1e-6 or box[3] > height + 1e-6:
            sys.exit(f"plan.py: {name} does not fit the core of {width} x {height} um")
        if box[2] > width - strip + 1e-6:
            sys.exit(f"plan.py: {name} reaches into the east strip")
        for other_name, other in boxes:
            if (box[0] < other[2] + halo and other[0] < box[2] + halo
                    and box[1] < other[3] + halo and other[1] < box[3] + halo):
                sys.exit(f"plan.py: {name} and {other_name} overlap within their halos")
        boxes.append((name, box))

    # EAST STRIP
    # The port registers are fenced into a band at the east edge of the strip;
    # the rest of the strip is free for logic but closed to macros.
    east_band = (round(margin + width - band, 4), margin,
                 round(margin + width, 4), round(margin + height, 4))

    # REGISTER FILE
    # The register file and the lanes' operand registers share a box at the
    # die centre, so that each read port stays short.
    box_width, box_height = (float(v) for v in os.environ["REGFILE_BOX"].split())
    centre_x, centre_y = margin + width / 2, margin + height / 2
    regfile_box = (round(centre_x - box_width / 2, 4), round(centre_y - box_height / 2, 4),
                   round(centre_x + box_width / 2, 4), round(centre_y + box_height / 2, 4))

    # PINS
    ports = measure["ports"]
    pins = []
    claimed = set()
    for name, edge, begin, end, bases in PIN_GROUPS:
        length = die_width if edge in ("bottom", "top") else die_height
        members = sorted((p for p in ports if re.sub(r"\[\d+\]$", "", p) in bases), key=bit_order)
        missing = [b for b in bases if not any(re.sub(r"\[\d+\]$", "", p) == b for p in members)]
        if missing:
            sys.exit(f"plan.py: pin group {name} lacks ports {missing}")
        claimed.update(members)
        pins.append((name, edge, round(begin * length, 3), round(end * length, 3), members))
    stray = sorted(set(ports) - claimed)
    if stray:
        sys.exit(f"plan.py: ports {stray} belong to no pin group")

    # WRITE
    with open(sys.argv[2], "w") as handle:
        handle.write("namespace eval ::plan {}\n")
        handle.write(f"set ::plan::rows {rows}\nset ::plan::sites {sites}\n")
        handle.write(f"set ::plan::margin {margin}\nset ::plan::halo {halo}\n")
        handle.write("set ::plan::macros {\n")
        for entry in placements:
            handle.write("  {%s %.4f %.4f %s}\n" % entry)
        handle.write("}\nset ::plan::channels {\n")
        for box in channels:
            handle.write("  {%.4f %.4f %.4f %.4f}\n" % box)
        handle.write("}\n")
        handle.write("set ::plan::east_band {%.4f %.4f %.4f %.4f}\n" % east_band)
        handle.write("set ::plan::regfile_box {%.4f %.4f %.4f %.4f}\n" % regfile_box)
        handle.write("set ::plan::pins {\n")
        for name, edge, begin, end, members in pins:
            handle.write(f"  {{{name} {edge} {begin} {end} {{{' '.join(members)}}}}}\n")
        handle.write("}\n")

    summary = {
        "cell_area_um2": round(cell_area, 1),
        "scan_area_um2": round(measure["scan_area"], 1),
        "macro_area_um2": round(macro_area, 1),
        "core_um": [round(sites * site_width, 3), round(rows * row_height, 3)],
        "die_um": [round(die_width, 3), round(die_height, 3)],
        "utilization_pct": round(100 * (cell_area + macro_area) / (sites * site_width * rows * row_height), 2),
        "east_band": east_band,
        "regfile_box": regfile_box,
        "macros": [{"name": n, "x": x, "y": y, "orient": o} for n, x, y, o in placements],
        "pins": {name: {"edge": edge, "from": begin, "to": end} for name, edge, begin, end, _ in pins},
    }
    with open(sys.argv[3], "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
