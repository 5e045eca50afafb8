import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader  # noqa: E402
from cones import base_name, read_liberty  # noqa: E402


def stop(text):
    raise SystemExit(f"reference: {text}")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# PATCH
# The patch is the cone comparison's, made against the release synthesis. A
# reference to release nets names the driving pin or port; of several equal
# nets the first is taken.
def read_patch(path):
    flops, cells, reconnects = [], [], []
    for line in Path(path).read_text().splitlines():
        fields = line.split(" ")
        if fields[0] == "flop":
            name, master, neighbour, data, output = fields[1:]
            flops.append({"name": plain(name), "master": master, "neighbour": plain(neighbour),
                          "pins": dict(item.split("=", 1) for item in (data, output))})
        elif fields[0] == "cell":
            cells.append({"name": plain(fields[1]), "master": fields[2],
                          "pins": dict(item.split("=", 1) for item in fields[3:])})
        elif fields[0] == "reconnect":
            reconnects.append({"name": plain(fields[1]), "pin": fields[2], "field": fields[3]})
        else:
            stop(f"unknown patch line: {line}")
    return flops, cells, reconnects


def read_cones(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    return {row["register"]: row["status"] for row in rows}


class Release:
    def __init__(self, path):
        self.netlist = reader.read(path)
        self.by_name = {inst.name: inst for inst in self.netlist.instances}
        self.nets = set(self.netlist.widths)
        for inst in self.netlist.instances:
            for nets in inst.pins.values():
                self.nets.update(net for net in nets if net)
        self.registers = {}

    def net(self, field):
        if field.startswith("new:"):
            name = field[4:]
            if name in self.nets:
                stop(f"the new net {name} exists in the release synthesis")
            return name, True
        item = field.split(",")[0]
        if item.startswith("port:"):
            port = item[5:]
            if port not in self.netlist.port_bits("input"):
                stop(f"no input port {port}")
            return port, False
        if not item.startswith("pin:"):
            stop(f"bad reference {field}")
        instance, pin = plain(item[4:]).rsplit("/", 1)
        inst = self.by_name.get(instance)
        if inst is None or not inst.pins.get(pin) or inst.pins[pin][0] is None:
            stop(f"no net on {instance}/{pin} in the release synthesis")
        return inst.pins[pin][0], False


def net_text(net, widths):
    found = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if found and widths.get(found.group(1), (None, None))[0] is not None:
        return f"{verilog_name(found.group(1))}[{found.group(2)}]"
    return verilog_name(net)


# TEXT EDITS
# Kept cells are left as text; only the data pins of changed registers are
# rewritten, and new wires and cells are added.
def instance_span(text, name):
    header = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+" + re.escape(verilog_name(name).rstrip()) + r"\s*\(",
                        re.M)
    found = [match for match in header.finditer(text)]
    if len(found) != 1:
        stop(f"instance {name} found {len(found)} times in the release text")
    end = text.index(");", found[0].end())
    return found[0].start(), end + 2


def main():
    parser = argparse.ArgumentParser(description="ECO reference: the release synthesis with the patched cones")
    parser.add_argument("--release", required=True, help="the release synthesis")
    parser.add_argument("--patch", required=True, help="patch.txt of the cone comparison against it")
    parser.add_argument("--cones", required=True, help="cones.tsv of the same comparison")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    text = Path(args.release).read_text()
    release = Release(args.release)
    flops, new_cells, reconnects = read_patch(args.patch)
    status = read_cones(args.cones)

    registers = {}
    for inst in release.netlist.instances:
        if inst.master in cells and cells[inst.master].kind == "register":
            registers[base_name(inst.name)] = inst

    # CHANGED REGISTERS
    changed = {key for key, value in status.items() if value == "changed"}
    new = {key for key, value in status.items() if value == "new"}
    rewired = {}
    for item in reconnects:
        key = base_name(item["name"])
        if key not in changed:
            stop(f"the patch rewires {item['name']}/{item['pin']}, which the comparison does not list as changed")
        if registers.get(key) is None or registers[key].name != item["name"] or item["pin"] != "D":
            stop(f"the patch rewires {item['name']}/{item['pin']}, no data pin of a release register")
        rewired[key] = release.net(item["field"])[0]
    missing = sorted(changed - set(rewired))
    if missing:
        stop("changed registers keep their release cones: " + " ".join(missing))
    added = {base_name(flop["name"]) for flop in flops}
    if added != new:
        stop("new registers and the patch's flops differ: " + " ".join(sorted(added ^ new)))

    # NEW CELLS
    wires = set()
    lines = []
    names = set(release.by_name)
    for flop in flops:
        neighbour = release.by_name.get(flop["neighbour"])
        if neighbour is None:
            stop(f"no clock neighbour {flop['neighbour']}")
        pins = {"CLK": neighbour.pins["CLK"][0]}
        for pin, field in flop["pins"].items():
            pins[pin], fresh = release.net(field)
            if fresh:
                wires.add(pins[pin])
        lines.append((flop["master"], flop["name"], pins))
    for cell in new_cells:
        pins = {}
        for pin, field in cell["pins"].items():
            pins[pin], fresh = release.net(field)
            if fresh:
                wires.add(pins[pin])
        lines.append((cell["master"], cell["name"], pins))
    driven = {}
    for master, name, pins in lines:
        if name in names:
            stop(f"instance {name} exists in the release synthesis")
        names.add(name)
        if master not in cells:
            stop(f"{master} has no Liberty")
        outputs = cells[master].outputs()
        unconnected = sorted(set(cells[master].directions) - outputs - set(pins))
        if unconnected:
            stop(f"{name} leaves the input {unconnected[0]} unconnected")
        for pin, net in pins.items():
            if pin in outputs and net not in wires:
                stop(f"{name}/{pin} would drive the release net {net}")
            if pin in outputs and net in driven:
                stop(f"{name}/{pin} and {driven[net]} would both drive {net}")
            if pin in outputs:
                driven[net] = f"{name}/{pin}"

    # TEXT
    edits = []
    for key, net in rewired.items():
        inst = registers[key]
        start, end = instance_span(text, inst.name)
        block = text[start:end]
        pattern = re.compile(r"\.D\(\s*[^)]*?\s*\)")
        if len(pattern.findall(block)) != 1:
            stop(f"the data pin of {inst.name} is not one connection")
        edits.append((start, end, pattern.sub(lambda _: f".D({net_text(net, release.netlist.widths)})", block)))
    edits.sort()
    pieces = []
    position = 0
    for start, end, block in edits:
        pieces.append(text[position:start])
        pieces.append(block)
        position = end
    pieces.append(text[position:])
    body = "".join(pieces)

    header_end = body.index(";") + 1
    declarations = "".join(f"\n  wire {verilog_name(net)};" for net in sorted(wires))
    instances = []
    for master, name, pins in lines:
        connections = ",\n".join(f"    .{pin}({net_text(net, release.netlist.widths)})" for pin, net in pins.items())
        instances.append(f"  {master} {verilog_name(name)} (\n{connections}\n  );\n")
    tail = body.rindex("endmodule")
    body = body[:header_end] + declarations + body[header_end:tail] + "".join(instances) + body[tail:]
    Path(args.out).write_text(body)

    # CHECK AGAINST THE RELEASE
    result = reader.read(args.out)
    kept = {inst.name: inst for inst in result.instances}
    rewired_names = {registers[key].name for key in rewired}
    for inst in release.netlist.instances:
        other = kept.get(inst.name)
        if other is None or other.master != inst.master:
            stop(f"the kept cell {inst.name} differs from the release synthesis")
        for pin, nets in inst.pins.items():
            if inst.name in rewired_names and pin == "D":
                continue
            if other.pins.get(pin) != nets:
                stop(f"the kept connection {inst.name}/{pin} differs from the release synthesis")
        if set(other.pins) != set(inst.pins):
            stop(f"the kept cell {inst.name} has other pins than in the release synthesis")
    if result.ports != release.netlist.ports:
        stop("the ports differ from the release synthesis")
    result.index(lambda master: cells[master].outputs() if master in cells else set())
    for key, net in rewired.items():
        if kept[registers[key].name].pins["D"] != [net]:
            stop(f"{key} was not rewired")
    undriven = sorted(net for net in wires if net not in result.drivers)
    if undriven:
        stop("new nets without a driver: " + " ".join(undriven[:10]))

    print(f"reference: {len(release.netlist.instances)} release cells kept, {len(flops)} new registers, "
          f"{len(new_cells)} new gates, {len(rewired)} registers rewired, {len(wires)} new nets")


if __name__ == "__main__":
    main()
