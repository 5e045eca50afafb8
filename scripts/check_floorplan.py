#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# FLOORPLAN RULES
# Macro roles by master and hierarchy, and the edge each role's pins must face.
ROLES = [
    ("delay_b3", "fakeregfile_64x64", r"u_front[./\\]+u_chan_b3[./\\]"),
    ("delay_b5", "fakeregfile_64x64", r"u_front[./\\]+u_chan_b5[./\\]"),
    ("delay_rx", "fakeregfile_64x64", r"u_front[./\\]+u_chan_rx[./\\]"),
    ("history", "fakeram7_256x32", r"u_kernel[./\\]+u_history[./\\]+u_bank(\d+)[./\\]"),
    ("weights", "fakeregfile_64x64", r"u_kernel[./\\]+u_weights[./\\]+u_bank(\d+)[./\\]"),
]
ROLE_COUNT = {"delay_b3": 1, "delay_b5": 1, "delay_rx": 1, "history": 4, "weights": 2}

# Interfaces and their edges.
PIN_SIDES = {
    "west": ["ref_valid", "ref_i", "ref_q"],
    "east": ["rx_valid", "rx_i", "rx_q", "clean_valid", "clean_i", "clean_q"],
    "south": ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot", "prdata",
              "pready", "pslverr", "clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode",
              "scan_in", "scan_out"],
}
EAST_STRIP_PORTS = ["rx_valid", "rx_i", "rx_q", "clean_valid", "clean_i", "clean_q"]
ASYNC_INPUTS = ["rst_n", "presetn"]
SLVT_SHARE_MAX = 35.0
CHAIN_CLOCKS = {"clk": "SCAN_CHAINS_CORE", "pclk": "SCAN_CHAINS_APB"}

# Sides of the DEF orientations for a macro whose pins lie on its west edge.
PIN_EDGE = {"N": "west", "FN": "east", "FS": "west", "S": "east"}
ORIENT_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "E": "R270", "W": "R90",
                "FE": "MYR90", "FW": "MXR90"}
LAYER_ORDER = {f"M{i}": i for i in range(1, 10)}


class Report:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fail(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = found.group(1), found.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            klass = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in re.findall(
                    r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": klass.group(1).strip() if klass else "CORE",
                "pins": pins,
            }
    return masters


def def_sections(text):
    sections = {}
    for found in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|REGIONS|GROUPS) \d+ ;(.*?)^END \1",
                             text, re.S | re.M):
        sections[found.group(1)] = [s.strip() for s in found.group(2).split(";\n") if s.strip()]
    return sections


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = found.groups()
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + int(count_x) * float(step_x) / units, y))
    sections = def_sections(text)

    components = {}
    for entry in sections.get("COMPONENTS", []):
        found = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", rest)
        status = place.group(1) if place else "UNPLACED"
        x = float(place.group(2)) / units if place and place.group(2) else None
        y = float(place.group(3)) / units if place and place.group(3) else None
        orient = place.group(4) if place and place.group(4) else "N"
        components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    pins = {}
    for entry in sections.get("PINS", []):
        found = re.match(r"- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, net, rest = found.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    net_layers = defaultdict(set)
    for entry in sections.get("NETS", []):
        found = re.match(r"- (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        members = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        nets[name] = members
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", rest):
            net_layers[name].add(layer)
    special_layers = set()
    for entry in sections.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))

    regions = {}
    for entry in sections.get("REGIONS", []):
        found = re.match(r"- (\S+)(.*)", entry, re.S)
        if found:
            boxes = [tuple(float(v) / units for v in box) for box in re.findall(
                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", found.group(2))]
            regions[found.group(1)] = boxes
    groups = {}
    for entry in sections.get("GROUPS", []):
        found = re.match(r"- (\S+)(.*)", entry, re.S)
        if found:
            words = found.group(2).split("+")[0].split()
            region = re.search(r"\+ REGION (\S+)", found.group(2))
            groups[found.group(1)] = {"members": words, "region": region.group(1) if region else None}
    return {
        "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
        "net_layers": net_layers, "special_layers": special_layers, "regions": regions, "groups": groups,
    }


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, members in design["nets"].items():
            for inst, pin in members:
                if inst == "PIN":
                    port = design["pins"].get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("port", pin)
                    else:
                        self.loads[net].append(("port", pin))
                    continue
                self.net_of[(inst, pin)] = net
                master = design["components"].get(inst, {}).get("master")
                direction = self.masters.get(master, {}).get("pins", {}).get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = ("cell", inst, pin)
                else:
                    self.loads[net].append(("cell", inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def first_input(self, inst):
        pins = self.masters.get(self.master(inst), {}).get("pins", {})
        for pin, info in pins.items():
            if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = self.driver.get(net)
            if not driver:
                return None
            if driver[0] == "port":
                return driver[1]
            cell = driver[1]
            net = self.net_of.get((cell, "CLK")) if self.master(cell).startswith("ICG") else self.first_input(cell)
        return None

    def is_sync_first(self, inst, domain):
        return self.foreign_cone(self.net_of.get((inst, "D")), domain, 3)

    def foreign_cone(self, net, domain, depth):
        """A flop of another clock or an asynchronous port behind a few gates."""
        driver = self.driver.get(net)
        if not driver:
            return False
        if driver[0] == "port":
            return driver[1] in ASYNC_INPUTS
        cell = driver[1]
        if re.match(r"(SDF|DFF)", self.master(cell)):
            return self.clock_root(cell) != domain
        if depth == 0:
            return False
        pins = self.masters.get(self.master(cell), {}).get("pins", {})
        return any(self.foreign_cone(self.net_of.get((cell, pin)), domain, depth - 1)
                   for pin, info in pins.items()
                   if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and (cell, pin) in self.net_of)

    def through_repeaters(self, net, seen=None):
        """Loads of a net, looking through buffers and inverters."""
        seen = seen or set()
        found = []
        for load in self.loads.get(net, []):
            if load[0] == "cell" and re.match(r"(BUF|INV|HB)", self.master(load[1])):
                out = self.output_net(load[1])
                if out and out not in seen:
                    seen.add(out)
                    found.extend(self.through_repeaters(out, seen))
            else:
                found.append(load)
        return found

    def port_registers(self, net, depth):
        """Frame-unit flops behind at most depth gates of an input port."""
        found = set()
        for load in self.loads.get(net, []):
            if load[0] != "cell":
                continue
            if re.match(r"(SDF|DFF)", self.master(load[1])):
                if plain(load[1]).startswith("u_frame."):
                    found.add(load[1])
            elif depth > 0 and self.output_net(load[1]):
                found |= self.port_registers(self.output_net(load[1]), depth - 1)
        return found

    def output_net(self, inst):
        for pin, info in self.masters.get(self.master(inst), {}).get("pins", {}).items():
            if info["direction"] == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def source_flop(self, net):
        for _ in range(16):
            driver = self.driver.get(net)
            if not driver or driver[0] != "cell":
                return None
            cell = driver[1]
            if re.match(r"(SDF|DFF)", self.master(cell)):
                return cell
            if not re.match(r"(BUF|INV|HB)", self.master(cell)):
                return None
            net = self.first_input(cell)
        return None


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin - 1e-6 and b[0] < a[2] + margin - 1e-6 and \
        a[1] < b[3] + margin - 1e-6 and b[1] < a[3] + margin - 1e-6


def check(design, masters, config, report, stage, allow_rvt=False):
    components = design["components"]
    die = design["die"]
    rows = design["rows"]
    if not rows:
        report.fail("outline: the DEF has no rows")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        report.fail(f"lef: masters without a LEF: {unknown[:5]}")
        return

    # OUTLINE
    # The outline is fixed to the nanometre, 3:2 with the long side east-west.
    fixed_width, fixed_height = (float(v) for v in config["DIE_SIZE"].split())
    if abs(die_width - fixed_width) > 0.0005 or abs(die_height - fixed_height) > 0.0005:
        report.fail(f"outline: the die is {die_width:.3f} x {die_height:.3f} um, "
                    f"not the fixed {fixed_width:.3f} x {fixed_height:.3f} um")
    if abs(2 * fixed_width - 3 * fixed_height) > 0.0005:
        report.fail(f"outline: the fixed die {fixed_width} x {fixed_height} um is not 3:2 east-west")
    report.note(f"outline: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")

    # UTILIZATION
    # Fill cells (CLASS CORE SPACER) occupy rows but hold no logic: they are
    # counted apart, so that a filled layout reads the same as a placed one.
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                    for c in components.values()
                    if masters[c["master"]]["class"] not in ("BLOCK", "CORE SPACER"))
    fill_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                    for c in components.values() if masters[c["master"]]["class"] == "CORE SPACER")
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                     for c in components.values() if masters[c["master"]]["class"] == "BLOCK")
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    target = float(config["CORE_UTILIZATION"])
    report.note(f"utilization: {utilization:.1f}% ({cell_area:.0f} um2 of cells and taps, "
                f"{macro_area:.0f} um2 of macros, over {core_width * core_height:.0f} um2; "
                f"{fill_area:.0f} um2 of fill not counted)")
    ceiling = target + (3 if stage == "floorplan" else 15)
    if not target - 1 <= utilization <= ceiling:
        report.fail(f"utilization: {utilization:.1f}% lies outside {target - 1:.0f} to {ceiling:.0f}%")

    # THRESHOLD VOLTAGES
    logic = [c["master"] for c in components.values()
             if masters[c["master"]]["class"] == "CORE" and c["master"].endswith(("_L", "_SL", "_R"))]
    slvt = sum(1 for m in logic if m.endswith("_SL"))
    share = 100 * slvt / max(1, len(logic))
    report.note(f"threshold: {slvt} of {len(logic)} cells are SLVT ({share:.1f}%)")
    if share > SLVT_SHARE_MAX:
        report.fail(f"threshold: {share:.1f}% of the cells are SLVT, over {SLVT_SHARE_MAX:.0f}%")
    regular = [m for m in logic if m.endswith("_R")]
    if regular and not allow_rvt:
        report.fail(f"threshold: {len(regular)} RVT cells, such as {regular[0]}; the flow uses LVT and SLVT")
    elif regular:
        report.note(f"threshold: {len(regular)} of {len(logic)} cells are RVT ({100 * len(regular) / len(logic):.1f}%)")

    # MACROS
    halo = float(config["MACRO_HALO"])
    channel = float(config["MACRO_CHANNEL"])
    strip = float(config["EAST_STRIP"])
    roles = defaultdict(list)
    macro_boxes = {}
    for name, comp in components.items():
        master = masters[comp["master"]]
        if master["class"] != "BLOCK":
            continue
        box = box_of(comp, master)
        macro_boxes[name] = box
        if comp["status"] not in ("FIXED", "COVER"):
            report.fail(f"macro: {plain(name)} is {comp['status']}, not fixed")
        if comp["orient"] not in PIN_EDGE:
            report.fail(f"macro: {plain(name)} is turned {ORIENT_NAMES.get(comp['orient'])}; its M4 pins need R0, MY, MX or R180")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            report.fail(f"macro: {plain(name)} lies outside the core")
        if box[2] > core[2] - strip + 1e-6:
            report.fail(f"keep-out: {plain(name)} reaches into the {strip} um east strip")
        for role, master_name, pattern in ROLES:
            found = re.search(pattern, name)
            if comp["master"] == master_name and found:
                roles[role].append((int(found.group(1)) if found.groups() else 0, name))
                break
        else:
            report.fail(f"macro: {plain(name)} ({comp['master']}) fits no role of the floorplan")
    for role, count in ROLE_COUNT.items():
        if len(roles[role]) != count:
            report.fail(f"macro: {count} macros of role {role} expected, found {len(roles[role])}")
    names = sorted(macro_boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(macro_boxes[a], macro_boxes[b], halo):
                report.fail(f"keep-out: {plain(a)} and {plain(b)} come closer than the {halo} um halo")

    def facing(name):
        return PIN_EDGE.get(components[name]["orient"], "turned")

    def at_north(name):
        return core[3] - macro_boxes[name][3] <= 2.16 + 1e-6

    want = {"delay_b3": "east", "delay_b5": "east", "delay_rx": "west"}
    for role, side in want.items():
        for _, name in roles[role]:
            if facing(name) != side:
                report.fail(f"orientation: {plain(name)} ({role}) has its pins facing {facing(name)}, not {side}")
            if not at_north(name):
                report.fail(f"place: {plain(name)} ({role}) is not at the north edge")
    for _, name in roles["delay_b3"] + roles["delay_b5"]:
        if macro_boxes[name][2] > core[0] + core_width / 3:
            report.fail(f"place: {plain(name)} is not at the west end")
    for _, name in roles["delay_rx"]:
        if macro_boxes[name][0] < core[0] + 2 * core_width / 3:
            report.fail(f"place: {plain(name)} is not in the east third")
    history = [name for _, name in sorted(roles["history"])]
    for pair in (history[0:2], history[2:4]):
        if len(pair) != 2:
            continue
        left, right = sorted(pair, key=lambda n: macro_boxes[n][0])
        if facing(left) != "east" or facing(right) != "west":
            report.fail(f"orientation: history banks {plain(left)} and {plain(right)} do not face each other")
        if macro_boxes[right][0] - macro_boxes[left][2] < channel - 1e-6:
            report.fail(f"keep-out: the channel between {plain(left)} and {plain(right)} is under {channel} um")
        for name in pair:
            if not at_north(name):
                report.fail(f"place: history bank {plain(name)} is not at the north edge")
    if len(history) == 4:
        middle = (min(macro_boxes[n][0] for n in history) + max(macro_boxes[n][2] for n in history)) / 2
        if abs(middle - (core[0] + core[2]) / 2) > 0.05 * core_width:
            report.fail(f"place: the history banks are centred at x = {middle:.1f} um, not at the die centre")
    weights = [name for _, name in sorted(roles["weights"])]
    if len(weights) == 2:
        left, right = sorted(weights, key=lambda n: macro_boxes[n][0])
        if facing(left) != "east" or facing(right) != "west":
            report.fail(f"orientation: weight banks {plain(left)} and {plain(right)} do not face each other")
        if macro_boxes[right][0] - macro_boxes[left][2] < channel - 1e-6:
            report.fail("keep-out: the channel between the weight banks is under the channel width")
        for name in weights:
            if macro_boxes[name][1] - core[1] > 2.16 + 1e-6:
                report.fail(f"place: weight bank {plain(name)} is not at the south edge")

    # KEEP-OUTS
    placed = [(n, c) for n, c in components.items()
              if masters[c["master"]]["class"] != "BLOCK" and c["x"] is not None]
    intruders = 0
    for name, comp in placed:
        box = box_of(comp, masters[comp["master"]])
        for macro, macro_box in macro_boxes.items():
            if overlaps(box, macro_box, 0.0):
                intruders += 1
                if intruders <= 5:
                    report.fail(f"keep-out: {plain(name)} overlaps macro {plain(macro)}")
    if intruders > 5:
        report.fail(f"keep-out: {intruders} cells in all overlap macros")
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    if stage != "floorplan" and unplaced:
        report.fail(f"place: {len(unplaced)} cells are unplaced, such as {plain(unplaced[0])}")

    # PINS
    for port, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for s, bases in PIN_SIDES.items() if base_name(port) in bases), None)
        if side is None:
            report.fail(f"pins: port {port} belongs to no interface")
            continue
        if pin["x"] is None:
            if stage != "floorplan":
                report.fail(f"pins: port {port} is not placed")
            continue
        edge = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
        actual = min(edge, key=edge.get)
        if actual != side:
            report.fail(f"pins: {port} is on the {actual} edge, not the {side}")
        layer = pin["layer"]
        want_layer = config["PIN_LAYER_HOR"] if side in ("west", "east") else config["PIN_LAYER_VER"]
        if layer != want_layer:
            report.fail(f"pins: {port} is on {layer}, not {want_layer}")

    netlist = Netlist(design, masters)

    # EAST STRIP
    strip_left = core[2] - strip
    if stage != "floorplan":
        registers = set()
        for port, pin in design["pins"].items():
            if base_name(port) not in EAST_STRIP_PORTS:
                continue
            if pin["direction"] == "INPUT":
                registers |= netlist.port_registers(pin["net"], 2)
            else:
                flop = netlist.source_flop(pin["net"])
                if flop:
                    registers.add(flop)
        outside = [r for r in registers if components[r]["x"] is None or components[r]["x"] < strip_left - 1e-6]
        report.note(f"east strip: {len(registers) - len(outside)} of {len(registers)} port registers inside")
        for name in outside[:5]:
            report.fail(f"east strip: port register {plain(name)} lies at x = {components[name]['x']:.1f} um, "
                        f"west of the strip at {strip_left:.1f} um")
        if len(outside) > 5:
            report.fail(f"east strip: {len(outside)} port registers in all lie outside it")
        if not registers:
            report.fail("east strip: no port register of the receive interface was found")

    # SCAN CHAINS
    flops = [n for n, c in components.items() if re.match(r"(SDF|DFF)", c["master"])]
    plain_flops = [n for n in flops if components[n]["master"].startswith("DFF")]
    if plain_flops:
        report.fail(f"scan: {len(plain_flops)} flops are no scan flops, such as {plain(plain_flops[0])}")
    stitched = any((n, "SI") in netlist.net_of for n in flops)
    scan_enable_net = design["pins"].get("scan_en", {}).get("net")
    enable_loads = set()
    if scan_enable_net:
        enable_loads = {load[1] for load in netlist.through_repeaters(scan_enable_net) if load[0] == "cell"}
    off_enable = [n for n in flops if components[n]["master"].startswith("SDF") and n not in enable_loads]
    if off_enable:
        report.fail(f"scan: {len(off_enable)} scan flops have SE off scan_en, such as {plain(off_enable[0])}")
    if stage == "floorplan" or not stitched:
        if stage != "floorplan":
            report.fail("scan: the chains are not stitched")
        return
    in_chain = {}
    domains = defaultdict(int)
    index = 0
    while f"scan_in[{index}]" in design["pins"]:
        net = design["pins"][f"scan_in[{index}]"]["net"]
        out_port = f"scan_out[{index}]"
        members = []
        domain = None
        while True:
            loads = netlist.through_repeaters(net)
            nexts = [l for l in loads if l[0] == "cell" and l[2] == "SI"]
            if len(nexts) > 1:
                report.fail(f"scan: chain {index} forks at net {plain(net)}")
                break
            if not nexts:
                break
            inst = nexts[0][1]
            if inst in in_chain:
                report.fail(f"scan: {plain(inst)} lies in chains {in_chain[inst]} and {index}")
                break
            in_chain[inst] = index
            members.append(inst)
            root = netlist.clock_root(inst)
            if domain is None:
                domain = root
            elif root != domain:
                report.fail(f"scan: chain {index} mixes clocks {domain} and {root} at {plain(inst)}")
            net = netlist.net_of.get((inst, "QN"))
        if not members:
            report.fail(f"scan: chain {index} is empty")
            index += 1
            continue
        gate = [l for l in netlist.through_repeaters(net) if l[0] == "cell" and netlist.master(l[1]).startswith("AND2")]
        ok = False
        for load in gate:
            other = [p for p in ("A", "B") if p != load[2]][0]
            other_net = netlist.net_of.get((load[1], other))
            gate_out = netlist.output_net(load[1])
            enable_driven = scan_enable_net is not None and load[1] in enable_loads
            port_net = design["pins"].get(out_port, {}).get("net")
            reaches = gate_out == port_net or any(
                l == ("port", out_port) for l in netlist.through_repeaters(gate_out))
            if reaches and other_net and enable_driven:
                ok = True
        if not ok:
            report.fail(f"scan: chain {index} does not end in {out_port} through an AND2 with scan_en")
        if netlist.is_sync_first(members[-1], domain):
            report.fail(f"scan: chain {index} ends on the first synchronizer stage {plain(members[-1])}")
        domains[domain] += 1
        report.note(f"scan: chain {index} on {domain}, {len(members)} flops, ends at {plain(members[-1])}")
        index += 1
    for clock, key in CHAIN_CLOCKS.items():
        if domains.get(clock, 0) != int(config[key]):
            report.fail(f"scan: {domains.get(clock, 0)} chains on {clock}, {config[key]} wanted")
    missing = [n for n in flops if n not in in_chain]
    if missing:
        report.fail(f"scan: {len(missing)} scan flops lie in no chain, such as {plain(missing[0])}")


def check_layers(design, config, limits_top, report):
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        top = config[key].split("-")[-1]
        if LAYER_ORDER.get(top, 99) > LAYER_ORDER[limits_top]:
            report.fail(f"layers: {key} = {config[key]} reaches above {limits_top}")
    for key in ("PIN_LAYER_HOR", "PIN_LAYER_VER"):
        if LAYER_ORDER.get(config[key], 99) > LAYER_ORDER[limits_top]:
            report.fail(f"layers: {key} = {config[key]} lies above {limits_top}")
    high = [n for n, layers in design["net_layers"].items()
            if any(LAYER_ORDER[l] > LAYER_ORDER[limits_top] for l in layers)]
    if high:
        report.fail(f"layers: {len(high)} signal nets are wired above {limits_top}, such as {plain(high[0])}")
    if design["special_layers"] and not {"M8", "M9"} <= design["special_layers"]:
        report.fail("layers: the supply mesh lacks its M8 or M9 straps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--allow-rvt", action="store_true", help="the leakage ECO swaps cells to RVT")
    args = parser.parse_args()

    config = read_config(args.config)
    with open(args.limits) as handle:
        top = re.search(r'^top_layer\s*=\s*"(\S+)"', handle.read(), re.M)
    if not top:
        sys.exit("check_floorplan: the limits name no routing top_layer")
    report = Report()
    design = read_def(args.def_file)
    masters = read_lef(args.lef)
    check(design, masters, config, report, args.stage, args.allow_rvt)
    check_layers(design, config, top.group(1), report)

    for note in report.notes:
        print(f"note: {note}")
    for fault in report.faults:
        print(f"FAIL: {fault}")
    if report.faults:
        print(f"FLOORPLAN CHECK FAIL: {len(report.faults)} faults")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
