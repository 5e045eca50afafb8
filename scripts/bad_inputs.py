#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import sys

import check_scan
import netlist as reader


def instance_span(text, name):
    found = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not found:
        sys.exit(f"no instance {name} in the netlist")
    return found.start(), text.index(");", found.end()) + 2


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no single {pin} pin")
    return text[:start] + block + text[end:]


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", text[start:end])
    return found.group(1)


def chain_flops(args):
    design = reader.read(args.netlist)
    outputs = check_scan.read_outputs(args.lef)
    design.index(lambda master: outputs.get(master, set()))
    tracer = check_scan.Tracer(design)
    flops = []
    net = f"scan_in[{args.chain}]"
    while True:
        steps = tracer.next_steps(net, f"scan_out[{args.chain}]")
        if len(steps) != 1 or steps[0][0] == "end":
            return flops
        flops.append(steps[0][1].name)
        net = steps[0][1].pins["QN"][0]


# SCAN: ONE CHAIN CUT, OR TWO FLOPS SWAPPED
def scan_cut(args):
    flops = chain_flops(args)
    victim = flops[len(flops) // 2]
    with open(args.netlist) as handle:
        text = handle.read()
    text = set_pin(text, victim, "SI", "1'b0")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain} cut at flop {len(flops) // 2} of {len(flops)}: SI of {victim} tied low")


def scan_swap(args):
    flops = chain_flops(args)
    first, second = len(flops) // 2, len(flops) // 2 + args.apart
    with open(args.netlist) as handle:
        text = handle.read()
    one, other = flops[first], flops[second]
    one_net, other_net = pin_net(text, one, "SI"), pin_net(text, other, "SI")
    text = set_pin(set_pin(text, one, "SI", other_net), other, "SI", one_net)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}: flops {first} and {second} of {len(flops)} swapped ({one}, {other})")


# TOO MANY SLVT CELLS
def slvt(args):
    with open(args.netlist) as handle:
        lines = handle.readlines()
    cell = re.compile(r"^ (\w+)_ASAP7_75t_(L|SL|R) ")
    logic = [number for number, line in enumerate(lines)
             if cell.match(line) and not reader.PHYSICAL.match(line.strip())]
    fast = [number for number in logic if cell.match(lines[number]).group(2) == "SL"]
    wanted = int(len(logic) * args.share_pct / 100) + 1 - len(fast)
    changed = 0
    for number in logic:
        if changed >= wanted:
            break
        flavour = cell.match(lines[number]).group(2)
        if flavour != "SL":
            lines[number] = lines[number].replace(f"_ASAP7_75t_{flavour} ", "_ASAP7_75t_SL ", 1)
            changed += 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"{changed} LVT and RVT cells made SLVT: {len(fast) + changed} of {len(logic)} cells")


# ONE OPERAND REGISTER MOVED AWAY
def move(args):
    with open(args.def_file) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x_low, y_low, x_high, y_high = map(int, die.groups())
    escaped = args.instance.replace("[", r"\[").replace("]", r"\]")
    pattern = re.compile(r"(- " + re.escape(escaped) + r" \S+ \+ PLACED \( )(\d+) (\d+)( \))")
    found = pattern.search(text)
    if not found:
        sys.exit(f"no placed component {args.instance} in {args.def_file}")
    x, y = int(found.group(2)), int(found.group(3))
    far_x = x_low + 2000 if x > (x_low + x_high) / 2 else x_high - 4000
    far_y = y_low + 2000 if y > (y_low + y_high) / 2 else y_high - 4000
    text = text[:found.start()] + f"{found.group(1)}{far_x} {far_y}{found.group(4)}" + text[found.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.instance} moved from ({x}, {y}) to ({far_x}, {far_y})")


# A MULTICYCLE PATH ON ONE READ PATH
def multicycle(args):
    shutil.copyfile(args.sdc, args.out)
    with open(args.out, "a") as handle:
        handle.write(f"\nset_multicycle_path 2 -setup -from [get_pins {{{args.start}}}] -to [get_pins {{{args.end}}}]\n")
    print(f"{args.out}: {args.sdc} with a multicycle path from {args.start} to {args.end}")


# A LATENCY THAT DIFFERS BETWEEN RUNS
def latency(args):
    folder = os.path.dirname(args.report)
    logs = sorted(glob.glob(os.path.join(folder, "gatesim", "*", "run.*.log")))
    if not logs:
        sys.exit(f"no gate-level run logs beside {args.report}")
    os.makedirs(args.out, exist_ok=True)
    shutil.copyfile(args.report, os.path.join(args.out, "report.json"))
    changed = None
    for path in logs:
        target = os.path.join(args.out, os.path.relpath(path, folder))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(path, errors="replace") as handle:
            text = handle.read()
        found = re.search(r"^FIGURE latency_cycles (\d+)$", text, re.M)
        if changed is None and found:
            text = text[:found.start(1)] + str(int(found.group(1)) + 1) + text[found.end(1):]
            changed = f"{os.path.relpath(path, folder)}: latency {found.group(1)} made {int(found.group(1)) + 1}"
        with open(target, "w") as handle:
            handle.write(text)
    if changed is None:
        sys.exit("no run printed a latency")
    print(f"{len(logs)} run logs copied to {args.out}, {changed}")


# ONE GATE CHANGED
# With --register the cell that drives the D pin of that flip-flop changes
# instead of the first NAND2x1 inside --inside. It becomes the cell of the
# shortest name, then the first by name, among those of its threshold flavour
# with the same pins and the complement function, which makes a NAND2x1 an
# AND2x2 here too.
def gate(args):
    with open(args.netlist) as handle:
        text = handle.read()
    if args.register is None:
        found = re.search(r"^(\s*)NAND2x1_ASAP7_75t_(L|SL|R)(\s+\\?" + re.escape(args.inside) + r"\S*)", text, re.M)
        if not found:
            sys.exit(f"no NAND2x1 inside {args.inside} in {args.netlist}")
        text = text[:found.start()] + f"{found.group(1)}AND2x2_ASAP7_75t_{found.group(2)}{found.group(3)}" + \
            text[found.end():]
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"{found.group(3).strip()}: NAND2x1 made AND2x2")
        return
    if not args.liberty:
        sys.exit("--register needs the libraries in --liberty")

    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "eco", "clip"))
    from cones import compile_function, read_liberty
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)

    # instances and the drivers of their nets
    instances, drivers = {}, {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name = found.group(1), found.group(2).lstrip("\\")
        if master not in cells:
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found.group(3)))
        instances[name] = (master, pins, found.start(1))
        for pin in cells[master].outputs() & set(pins):
            drivers[pins[pin]] = name

    # the register and its D driver
    names = [name for name in instances if name == args.register or name.startswith(args.register + "$")]
    if len(names) != 1:
        sys.exit(f"{len(names) or 'no'} instances named {args.register} in {args.netlist}")
    register = names[0]
    master, pins, _ = instances[register]
    if cells[master].kind != "register" or not pins.get("D"):
        sys.exit(f"{register} ({master}) is no flip-flop with a connected D pin")
    if pins["D"] not in drivers:
        sys.exit(f"no library cell drives the D pin of {register} (net {pins['D']})")
    driver = drivers[pins["D"]]
    old, _, start = instances[driver]

    # the complement cell
    def table(cell):
        inputs = sorted(pin for pin, way in cell.directions.items() if way == "input")
        rows = 1 << len(inputs)
        scope = {"FULL": (1 << rows) - 1}
        for index, pin in enumerate(inputs):
            scope[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
        _, code = compile_function(cell.functions[next(iter(cell.outputs()))])
        return eval(code, scope) & scope["FULL"], scope["FULL"]

    source = cells[old]
    if source.kind != "comb" or len(source.outputs()) != 1 or set(source.functions) != source.outputs():
        sys.exit(f"{driver} ({old}) drives the D pin of {register} and is no single-output logic cell")
    flavour = old.rsplit("_", 1)[1]
    value, full = table(source)
    new = next((name for name, cell in sorted(cells.items(), key=lambda item: (len(item[0]), item[0]))
                if name.rsplit("_", 1)[1] == flavour and cell.kind == "comb" and cell.directions == source.directions
                and set(cell.functions) == source.outputs() and table(cell) == (value ^ full, full)), None)
    if new is None:
        sys.exit(f"no library cell with the pins of {old} is its complement ({driver} at the D pin of {register})")
    text = text[:start] + new + text[start + len(old):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{driver}: {old} made {new}, the complement at the D pin of {register}")


# EVERY LOGIC CELL PLACED TWICE
def crowd(args):
    with open(args.def_file) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"no COMPONENTS section in {args.def_file}")
    component = re.compile(r"^\s*- (\S+) (\S+)(.*?;)\n", re.M | re.S)
    logic = re.compile(r"^(?!FILLER|TAPCELL|DECAP)\w+_ASAP7_75t_(L|SL|R)$")
    copies = []
    for found in component.finditer(section.group(2)):
        if logic.match(found.group(2)):
            copies.append(f"- {found.group(1)}_copy {found.group(2)}{found.group(3)}\n")
    if not copies:
        sys.exit(f"no logic cells in {args.def_file}")
    count = int(section.group(1)) + len(copies)
    body = section.group(2) + "".join(copies)
    text = text[:section.start()] + f"COMPONENTS {count} ;\n{body}" + text[section.end(2):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{len(copies)} logic cells placed twice: {count} components")


# DIE ONE GRID STEP WIDER
def widen(args):
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not found:
        sys.exit(f"no DIEAREA in {args.def_file}")
    x1, y1, x2, y2 = (int(v) for v in found.groups())
    x2 += round(args.step_um * units)
    text = text[:found.start()] + f"DIEAREA ( {x1} {y1} ) ( {x2} {y2} )" + text[found.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"die widened by {args.step_um} um to {(x2 - x1) / units} um")


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    for name in ("scan-cut", "scan-swap"):
        kind = kinds.add_parser(name)
        kind.add_argument("--netlist", required=True)
        kind.add_argument("--lef", nargs="+", required=True)
        kind.add_argument("--chain", type=int, default=1)
        kind.add_argument("--apart", type=int, default=7)
        kind.add_argument("--out", required=True)
    kind = kinds.add_parser("slvt")
    kind.add_argument("--netlist", required=True)
    kind.add_argument("--share-pct", type=float, default=40.0)
    kind.add_argument("--out", required=True)
    kind = kinds.add_parser("move")
    kind.add_argument("--def", dest="def_file", required=True)
    kind.add_argument("--instance", required=True)
    kind.add_argument("--out", required=True)
    kind = kinds.add_parser("multicycle")
    kind.add_argument("--sdc", required=True)
    kind.add_argument("--start", required=True)
    kind.add_argument("--end", required=True)
    kind.add_argument("--out", required=True)
    kind = kinds.add_parser("latency")
    kind.add_argument("--report", required=True)
    kind.add_argument("--out", required=True)
    kind = kinds.add_parser("gate")
    kind.add_argument("--netlist", required=True)
    choice = kind.add_mutually_exclusive_group()
    choice.add_argument("--inside", default="")
    choice.add_argument("--register")
    kind.add_argument("--liberty", nargs="+")
    kind.add_argument("--out", required=True)
    kind = kinds.add_parser("crowd")
    kind.add_argument("--def", dest="def_file", required=True)
    kind.add_argument("--out", required=True)
    kind = kinds.add_parser("widen")
    kind.add_argument("--def", dest="def_file", required=True)
    kind.add_argument("--step-um", type=float, default=0.432)
    kind.add_argument("--out", required=True)
    args = parser.parse_args()
    {"gate": gate, "crowd": crowd, "widen": widen, "scan-cut": scan_cut, "scan-swap": scan_swap, "slvt": slvt, "move": move,
     "multicycle": multicycle, "latency": latency}[args.kind](args)


if __name__ == "__main__":
    main()
