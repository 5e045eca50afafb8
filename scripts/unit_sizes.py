#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import check_scan
import netlist as reader

# Rows of the table, by the instance that holds a cell, with the first
# estimate of each unit in cells.
UNITS = [
    ("frame", "u_frame", 800),
    ("basis", "u_front.u_basis", 3000),
    ("analysis b3", "u_front.u_chan_b3", 3800),
    ("analysis b5", "u_front.u_chan_b5", 3800),
    ("analysis rx", "u_front.u_chan_rx", 3800),
    ("DFT", "u_front.u_fft", 5600),
    ("history", "u_kernel.u_history", 1500),
    ("register file", "u_kernel.u_regfile", 1200),
    ("lane 0", "u_kernel.g_lane[0].u_lane", 3200),
    ("lane 1", "u_kernel.g_lane[1].u_lane", 3200),
    ("lane 2", "u_kernel.g_lane[2].u_lane", 3200),
    ("lane 3", "u_kernel.g_lane[3].u_lane", 3200),
    ("weights", "u_kernel.u_weights", 800),
    ("step control", "u_kernel.u_step", 3500),
    ("scheduler", "u_kernel.u_sched", None),
    ("error unit", "u_kernel.u_error", None),
    ("synthesis", "u_synthesis", 8000),
    ("APB slave", "u_apb", None),
    ("bridge", "u_bridge", None),
    ("configuration", "u_config", None),
]
# The plan gave one figure for the APB slave, bridge and configuration.
SHARED_ESTIMATE = ("APB slave", 2000)
REST = ["clock gates", "synchronizers", "top glue", "macros"]
APART = {
    "lubin_clock_gate": "clock gates",
    "lubin_sync": "synchronizers",
    "lubin_reset_sync": "synchronizers",
}

MACRO = re.compile(r"^fake")
REGISTER = re.compile(r"^DFF")
STOP = re.compile(r"^(DFF|ICG|fake)")
ANONYMOUS = re.compile(r"(^|\.)_\d+_$")


class Failure(Exception):
    pass


# CELL AREA
# The area of a cell type is that of the synthesis report, so that the units
# add up to the report's total.
def read_cell_report(path):
    areas, total_cells, total_area = {}, None, None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or fields[1] == "-":
                continue
            if fields[2] == "cells":
                total_cells, total_area = int(fields[0]), float(fields[1])
            else:
                areas[fields[2]] = (int(fields[0]), float(fields[1]))
    if total_cells is None or not areas:
        raise Failure(f"{path} has no cell usage table")
    return areas, total_cells, total_area


# MODULE TREE
# Instance paths of the kept modules and the module of each, from the
# hierarchical netlist of the unit run.
def read_module_tree(path, top):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for found in re.finditer(r"^module (\S+?)\((.*?)^endmodule", text, re.S | re.M):
        modules[found.group(1)] = found.group(2)
    if top not in modules:
        raise Failure(f"{path} has no module {top}")
    children = {}
    for name, body in modules.items():
        children[name] = [
            (match.group(2) or match.group(3), match.group(1))
            for match in re.finditer(r"^  (\S+) (?:\\(\S+) |(\S+) )\s*\(", body, re.M)
            if match.group(1) in modules
        ]
    instances = {}
    pending = [("", top)]
    while pending:
        prefix, module = pending.pop()
        for name, child in children[module]:
            path_name = f"{prefix}.{name}" if prefix else name
            instances[path_name] = child
            pending.append((path_name, child))
    for _, path_name, _ in UNITS:
        if path_name not in instances:
            raise Failure(f"{path} has no instance {path_name}")
    return instances


def unit_by_path(path_name):
    for unit, prefix, _ in UNITS:
        if path_name == prefix or path_name.startswith(prefix + "."):
            return unit
    return None


# Where the run put a cell: the unit of its instance, a row of its own for
# clock gates and synchronizers, or None for a cell left in the top, the front
# end or the kernel. Memory wrappers count with the unit that holds them. The
# owner is the unit whose logic a macro or register stands for when cells are
# followed through the netlist.
def place(cell, instances):
    parts = cell.name.split(".")
    holder = ""
    for cut in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:cut])
        if prefix in instances:
            holder = prefix
            break
    module = re.sub(r"(\$\d+|__\w+)$", "", instances.get(holder, ""))
    unit = unit_by_path(holder)
    if MACRO.match(cell.master):
        return "macros", unit
    if module in APART:
        return APART[module], None
    return unit, unit


# STRUCTURE
class Graph:
    def __init__(self, design, outputs):
        self.cells = design.instances
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        for index, cell in enumerate(self.cells):
            if cell.master not in outputs:
                raise Failure(f"no LEF gives the pins of {cell.master}")
            outs = {re.sub(r"\[\d+\]$", "", pin) for pin in outputs[cell.master]}
            ins, drives = [], []
            for pin, nets in sorted(cell.pins.items()):
                for bit, net in enumerate(nets):
                    key = f"{pin}{bit}"
                    if net is None:
                        raise Failure(f"{cell.name} pin {pin} is tied in the text, which the pairing does not follow")
                    if pin in outs:
                        drives.append((key, net))
                        self.driver[net] = (index, key)
                    else:
                        ins.append((key, net))
                        self.loads[net].append((index, key))
            self.inputs.append(ins)
            self.outputs.append(drives)
        self.out_ports = set(design.port_bits("output"))
        for net in self.out_ports:
            self.loads[net].append((-1, net))

    def net_color(self, net, colors):
        found = self.driver.get(net)
        source = (hash(("port", net)), "") if found is None else (colors[found[0]], found[1])
        readers = sorted((hash(("port", key)), "") if index < 0 else (colors[index], key)
                         for index, key in self.loads[net])
        return hash((source, tuple(readers)))

    def refine(self, colors):
        nets = {}
        fresh = []
        for index, color in enumerate(colors):
            pins = []
            for key, net in self.inputs[index] + self.outputs[index]:
                if net not in nets:
                    nets[net] = self.net_color(net, colors)
                pins.append((key, nets[net]))
            fresh.append(hash((color, tuple(pins))))
        return fresh

    # Sequential cells met first on the way back (or on), through logic only.
    def cone(self, start, forward):
        seen, found, pending = {start}, set(), [start]
        while pending:
            index = pending.pop()
            if forward:
                following = [j for _, net in self.outputs[index] for j, _ in self.loads[net] if j >= 0]
            else:
                following = [self.driver[net][0] for _, net in self.inputs[index] if net in self.driver]
            for other in following:
                if other in seen:
                    continue
                seen.add(other)
                if STOP.match(self.cells[other].master):
                    found.add(other)
                else:
                    pending.append(other)
        return found


# UNITS OF ONE NETLIST
# A cell that the run left outside every unit goes to the one unit whose
# registers and macros feed it, else to the one unit that it feeds, else it
# stays top glue.
def assign_units(graph, instances):
    units, owners = [], []
    for cell in graph.cells:
        unit, owner = place(cell, instances)
        units.append(unit)
        owners.append(owner)
    how = Counter()
    for index, unit in enumerate(units):
        if unit is not None:
            how["by instance"] += 1
            continue
        for forward, label in ((False, "by the registers that feed it"), (True, "by the registers that it feeds")):
            found = {owners[other] for other in graph.cone(index, forward)} - {None}
            if len(found) == 1:
                units[index] = found.pop()
                how[label] += 1
                break
        else:
            units[index] = "top glue"
            how["left as top glue"] += 1
    return units, how


def first_colors(graph):
    colors = []
    for cell in graph.cells:
        if ANONYMOUS.search(cell.name):
            colors.append(hash(("cell", cell.master)))
        else:
            colors.append(hash(("named", cell.master, cell.name)))
    return colors


# PAIRING
# Both netlists are refined together until no class of cells splits further.
# The unit run is the final netlist under other names only if every class
# holds as many cells of one as of the other.
def pair(final, units, limit=400):
    colors_final, colors_units = first_colors(final), first_colors(units)
    classes = (len(set(colors_final)), len(set(colors_units)))
    rounds = 0
    while rounds < limit:
        rounds += 1
        colors_final, colors_units = final.refine(colors_final), units.refine(colors_units)
        counted = (len(set(colors_final)), len(set(colors_units)))
        if counted == classes:
            break
        classes = counted
    if Counter(colors_final) != Counter(colors_units):
        differ = Counter(colors_final)
        differ.subtract(Counter(colors_units))
        odd = sum(abs(count) for count in differ.values())
        raise Failure(f"the unit run is not the final netlist: {odd} cells have no partner after {rounds} rounds")
    return colors_final, colors_units, rounds


# OBSERVABILITY
# Cells from which no path leads to an output port, through any pin of any
# cell, macros and registers included.
def unobserved(graph):
    seen = set()
    pending = [graph.driver[net][0] for net in graph.out_ports if net in graph.driver]
    while pending:
        index = pending.pop()
        if index in seen:
            continue
        seen.add(index)
        for _, net in graph.inputs[index]:
            found = graph.driver.get(net)
            if found is not None and found[0] not in seen:
                pending.append(found[0])
    return [index for index in range(len(graph.cells)) if index not in seen]


def register_group(name):
    name = re.sub(r"\$_\w+$", "", name.replace("/", "."))
    name = re.sub(r"\.u_(icg|macro)$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


# LOGIC BY WHAT IT FEEDS
# Each gate is counted against the registers, macros and clock gates that end
# its fan-out, by name with the indexes folded.
def logic_by_destination(graph, assigned):
    found = defaultdict(Counter)
    for index, cell in enumerate(graph.cells):
        if STOP.match(cell.master):
            continue
        ends = sorted({register_group(graph.cells[other].name) for other in graph.cone(index, True)})
        if not ends:
            key = "output ports"
        elif len(ends) == 1:
            key = ends[0]
        else:
            key = " + ".join(ends[:2]) + (f" and {len(ends) - 2} more" if len(ends) > 2 else "")
        found[assigned[index]][key] += 1
    return found


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="flat netlist of the final synthesis")
    parser.add_argument("--final-cells", required=True, help="cell usage report of the final synthesis")
    parser.add_argument("--units", required=True, help="flat netlist of the unit run, names with paths")
    parser.add_argument("--modules", required=True, help="hierarchical netlist of the unit run")
    parser.add_argument("--free", required=True, help="flat netlist of the run under the free register policy")
    parser.add_argument("--free-modules", required=True)
    parser.add_argument("--free-record", required=True, help="register record of the free run")
    parser.add_argument("--removed", nargs="+", required=True, help="register fates of the keep and free runs")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="lubin_nlec")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.final, args.final_cells, args.units, args.modules, args.free, args.free_modules,
                 args.free_record] + args.removed + args.lef:
        if not os.path.isfile(path):
            raise Failure(f"input {path} is missing")
    os.makedirs(args.out, exist_ok=True)

    areas, report_cells, report_area = read_cell_report(args.final_cells)
    outputs = check_scan.read_outputs(args.lef)
    final = Graph(reader.read(args.final), outputs)
    if len(final.cells) != report_cells:
        raise Failure(f"{args.final} has {len(final.cells)} cells, its report {report_cells}")
    units = Graph(reader.read(args.units), outputs)
    colors_final, colors_units, rounds = pair(final, units)
    unit_names, how = assign_units(units, read_module_tree(args.modules, args.top))

    # UNIT OF EACH FINAL CELL
    by_color = defaultdict(list)
    for index, color in enumerate(colors_units):
        by_color[color].append(unit_names[index])
    members = defaultdict(list)
    for index, color in enumerate(colors_final):
        members[color].append(index)
    assigned, mixed = {}, 0
    for color, indexes in members.items():
        names = sorted(by_color[color])
        if len(set(names)) > 1:
            mixed += len(indexes)
        for index, unit in zip(sorted(indexes, key=lambda i: final.cells[i].name), names):
            assigned[index] = unit

    per_type_area = {master: area / count for master, (count, area) in areas.items()}
    cells, registers, area = Counter(), Counter(), Counter()
    for index, cell in enumerate(final.cells):
        unit = assigned[index]
        cells[unit] += 1
        area[unit] += per_type_area[cell.master]
        if REGISTER.match(cell.master):
            registers[unit] += 1
    if sum(cells.values()) != report_cells or abs(sum(area.values()) - report_area) > 0.01:
        raise Failure("the units do not add up to the report")

    free = Graph(reader.read(args.free), outputs)
    free_names, _ = assign_units(free, read_module_tree(args.free_modules, args.top))
    free_cells = Counter(free_names)

    # TABLE OF UNITS
    estimates = {unit: estimate for unit, _, estimate in UNITS}
    estimates[SHARED_ESTIMATE[0]] = SHARED_ESTIMATE[1]
    order = [unit for unit, _, _ in UNITS] + REST
    standard = [unit for unit in order if unit != "macros"]
    header = ["unit", "cells", "registers", "area um2", "first estimate", "cells, free policy"]
    rows, tsv = [], ["unit\tcells\tregisters\tarea_um2\tfirst_estimate\tcells_free_policy"]
    for unit in order:
        estimate = estimates.get(unit)
        rows.append([unit, f"{cells[unit]:,}", f"{registers[unit]:,}", f"{area[unit]:,.1f}",
                     "" if estimate is None else f"{estimate:,}", f"{free_cells[unit]:,}"])
        tsv.append(f"{unit}\t{cells[unit]}\t{registers[unit]}\t{area[unit]:.3f}\t"
                   f"{'' if estimate is None else estimate}\t{free_cells[unit]}")
    for label, group in (("standard cells", standard), ("all cells", order)):
        planned = sum(estimates[u] for u in group if estimates.get(u))
        rows.append([label, f"{sum(cells[u] for u in group):,}", f"{sum(registers[u] for u in group):,}",
                     f"{sum(area[u] for u in group):,.1f}", f"{planned:,}",
                     f"{sum(free_cells[u] for u in group):,}"])
    notes = [
        f"Cells of the unit run paired with the final netlist in {rounds} rounds; "
        f"{mixed} final cells lie in classes that span units.",
        "Cells placed: " + ", ".join(f"{count:,} {label}" for label, count in how.items()) + ".",
        "The first estimate of the APB slave covers the bridge and the configuration too.",
    ]
    with open(os.path.join(args.out, "units.txt"), "w") as handle:
        handle.write(rst_table(header, rows) + "\n\n" + "\n".join(notes) + "\n")
    with open(os.path.join(args.out, "units.tsv"), "w") as handle:
        handle.write("\n".join(tsv) + "\n")
    with open(os.path.join(args.out, "logic.txt"), "w") as handle:
        for unit, counted in sorted(logic_by_destination(final, assigned).items(), key=lambda item: order.index(item[0])):
            handle.write(f"{unit}: {sum(counted.values())} gates\n")
            for key, count in counted.most_common(16):
                handle.write(f"  {count:6d}  {key}\n")
    with open(os.path.join(args.out, "cells.tsv"), "w") as handle:
        handle.write("cell\tmaster\tunit\n")
        for index, cell in enumerate(final.cells):
            handle.write(f"{cell.name}\t{cell.master}\t{assigned[index]}\n")

    # CELLS OF NO USE
    lines = []
    dead = unobserved(final)
    dead_groups = Counter()
    for index in dead:
        cell = final.cells[index]
        label = register_group(cell.name) if REGISTER.match(cell.master) else "logic"
        dead_groups[(assigned[index], label)] += 1
    lines.append(f"cells with no path to an output port: {len(dead)}")
    lines.extend(f"  {unit}\t{label}\t{count}" for (unit, label), count in sorted(dead_groups.items()))

    tied = []
    for index, cell in enumerate(final.cells):
        if REGISTER.match(cell.master):
            for key, net in final.inputs[index]:
                found = final.driver.get(net)
                if key.startswith("D") and found and final.cells[found[0]].master.startswith("TIE"):
                    tied.append(cell.name)
    lines.append(f"registers whose data input is a tie cell: {len(tied)}")
    lines.extend(f"  {name}" for name in sorted(tied))

    joined = []
    with open(args.free_record) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[1] in ("merged", "removed"):
                joined.append((fields[0].replace("/", "."), fields[1], fields[5].replace("/", ".")))
    lines.append(f"registers that the free policy joins or drops: {len(joined)}")
    lines.extend(f"  {name}\t{fate}\t{detail}" for name, fate, detail in sorted(joined))

    for path in args.removed:
        with open(path) as handle:
            fates = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
        gone = [fields for fields in fates if len(fields) >= 3 and fields[1] not in ("kept", "class")]
        lines.append(f"register bits without a cell in {path}: {len(gone)}")
        groups = Counter((register_group(fields[0]), fields[1], fields[2]) for fields in gone)
        lines.extend(f"  {name}\t{kind}\t{why}\t{count}" for (name, kind, why), count in sorted(groups.items()))
    with open(os.path.join(args.out, "no_function.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(rst_table(header, rows))
    print("\n".join(notes))
    print(f"{len(dead)} cells reach no output port; {len(joined)} registers joined or dropped under the free policy")


if __name__ == "__main__":
    try:
        main()
    except (Failure, reader.NetlistError) as error:
        sys.exit(f"unit_sizes: {error}")
