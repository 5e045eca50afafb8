import argparse
import gzip
import random
import subprocess
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist as reader  # noqa: E402

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.functions = {}
        self.compiled = {}

    def outputs(self):
        return {pin for pin, way in self.directions.items() if way == "output"}


# LIBERTY
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.read().split("\n")
    stack = []
    cell = None
    pin = None
    for line in lines:
        opened = line.count("{")
        header = GROUP.match(line) if opened else None
        kind = header.group(1) if header else line.split("(")[0].strip() if opened else ""
        if opened:
            name = header.group(2) if header else ""
            stack.append((kind, name))
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif kind in ("pin", "bus") and len(stack) == 3 and cell is not None:
                pin = name
            elif kind in ("ff", "latch", "statetable") and cell is not None and cell.kind == "comb":
                cell.kind = "register" if kind == "ff" else "state"
            for _ in range(opened - 1):
                stack.append(("", ""))
        else:
            found = ATTRIBUTE.match(line)
            if found and cell is not None:
                key, value = found.groups()
                if key == "clock_gating_integrated_cell":
                    cell.kind = "gate"
                elif key == "direction" and pin is not None and len(stack) == 3:
                    cell.directions[pin] = value.strip()
                elif key == "function" and pin is not None and len(stack) == 3:
                    cell.functions[pin] = value.strip()
        for _ in range(line.count("}")):
            if not stack:
                break
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"\w\s+\w", expression):
        raise SystemExit(f"cones: cannot read the function {text!r}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    expression = re.sub(r"\b1\b", "FULL", expression)
    return names, compile(expression, text, "eval")


# NETLISTS
def base_name(name):
    return SUFFIX.sub("", name)


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Design:
    def __init__(self, path, cells, label):
        self.label = label
        self.netlist = reader.read(path)
        unknown = sorted({inst.master for inst in self.netlist.instances if inst.master not in cells
                          and not reader.PHYSICAL.match(inst.master)})
        if unknown:
            raise SystemExit(f"cones: {label} uses cells without Liberty: {' '.join(unknown[:10])}")
        self.cells = cells
        self.netlist.instances = [inst for inst in self.netlist.instances if inst.master in cells]
        for inst in self.netlist.instances:
            for pin, nets in inst.pins.items():
                if pin not in cells[inst.master].outputs() and None in nets:
                    raise SystemExit(f"cones: {label} ties {inst.name}/{pin} to a constant, which is not modelled")
        self.netlist.index(lambda master: cells[master].outputs())
        self.registers = {}
        self.gates = {}
        self.blocks = {}
        for inst in self.netlist.instances:
            kind = cells[inst.master].kind
            if kind == "register":
                key = base_name(inst.name)
                if key in self.registers:
                    raise SystemExit(f"cones: {label} has two registers named {key}")
                self.registers[key] = inst
            elif kind == "gate":
                self.gates[inst.name] = inst
            elif kind == "comb" and not cells[inst.master].functions and cells[inst.master].outputs():
                self.blocks[inst.name] = inst
        self.clock_nets = self.find_clock_nets()

    # The clock of a register, traced up through buffers and inverters: a
    # port, or a clock gate by name, with the number of inversions on the way.
    def clock_source(self, inst):
        net = inst.pins["CLK"][0]
        inversions = 0
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return ("undriven", net, inversions)
            if driver[0] == "port":
                return ("port", net, inversions % 2)
            source, _ = driver
            cell = self.cells[source.master]
            if cell.kind == "gate":
                return ("gate", source.name, inversions % 2)
            inputs = [pin for pin in source.pins if pin not in cell.outputs()]
            if cell.kind != "comb" or len(inputs) != 1:
                return ("cell", source.name, inversions % 2)
            if "!" in cell.functions.get(next(iter(cell.outputs())), ""):
                inversions += 1
            net = source.pins[inputs[0]][0]

    # Nets in the combinational fan-out of the given nets, up to registers,
    # clock gates and macros.
    def fanout(self, starts):
        found = set(starts)
        pending = list(starts)
        while pending:
            net = pending.pop()
            for load, _ in self.netlist.loads.get(net, []):
                if load == "port" or self.cells[load.master].kind != "comb" or load.name in self.blocks:
                    continue
                for pin in self.cells[load.master].outputs():
                    for other in load.pins.get(pin, []):
                        if other is not None and other not in found:
                            found.add(other)
                            pending.append(other)
        return found

    def find_clock_nets(self):
        pending = []
        for inst in self.netlist.instances:
            kind = self.cells[inst.master].kind
            pins = ["CLK"] if kind in ("register", "gate") else []
            if inst.name in self.blocks:
                pins = [pin for pin in inst.pins if "clk" in pin.lower()]
            for pin in pins:
                pending.extend(net for net in inst.pins.get(pin, []) if net)
        found = set()
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            inst, _ = driver
            if self.cells[inst.master].kind == "gate":
                pending.extend(inst.pins.get("CLK", []))
            elif self.cells[inst.master].kind == "comb" and inst.name not in self.blocks:
                for pin, nets in inst.pins.items():
                    if pin not in self.cells[inst.master].outputs():
                        pending.extend(net for net in nets if net)
        return found


# SIGNATURES
class Simulator:
    def __init__(self, design, leaves, width, mutation=None):
        self.design = design
        self.leaves = leaves
        self.full = (1 << width) - 1
        self.values = {}
        self.mutation = mutation

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(self.full.bit_length())
        return self.leaves[key]

    def net(self, start):
        if start is None:
            return 0
        values = self.values
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = self.design.netlist.drivers.get(net)
            if driver is None:
                values[net] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                values[net] = self.leaf(("port", net))
                stack.pop()
                continue
            inst, pin = driver
            cell = self.design.cells[inst.master]
            if cell.kind == "register":
                values[net] = self.leaf(("register", base_name(inst.name))) ^ (self.full if pin == "QN" else 0)
                stack.pop()
                continue
            if cell.kind != "comb" or inst.name in self.design.blocks:
                if inst.name in self.design.blocks:
                    position = inst.pins[pin].index(net)
                    bit = len(inst.pins[pin]) - 1 - position
                    values[net] = self.leaf(("block", inst.name, pin, bit))
                else:
                    values[net] = None
                stack.pop()
                continue
            names, code = self.function(inst, pin)
            missing = [inst.pins[name][0] for name in names
                       if name != "FULL" and inst.pins.get(name) and inst.pins[name][0] is not None
                       and inst.pins[name][0] not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {"FULL": self.full}
            for name in names:
                nets = inst.pins.get(name)
                value = values.get(nets[0], 0) if nets and nets[0] is not None else 0
                scope[name] = value
            if any(value is None for value in scope.values()):
                values[net] = None
            else:
                values[net] = eval(code, {}, scope) & self.full
                if inst.name == self.mutation:
                    values[net] ^= self.full
            stack.pop()
        return values[start]

    def function(self, inst, pin):
        master = inst.master
        cell = self.design.cells[master]
        if pin not in cell.compiled:
            if pin not in cell.functions:
                raise SystemExit(f"cones: {master} has no function for {pin}")
            cell.compiled[pin] = compile_function(cell.functions[pin])
        return cell.compiled[pin]


# PROOF OF MATCHES
# Random patterns rarely hit a full address decode, so a match by signature
# can hide a difference. Matches that the transfer relies on, and the next
# state of the registers named by --prove, are proved with z3 on the two
# cones; an undecided query stops the run.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = either()
            take()
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return "{" + token + "}"

    def product():
        terms = [primary()]
        while peek() == "*":
            take()
            terms.append(primary())
        if peek() == "^":
            raise SystemExit(f"cones: cannot prove the function {text!r}")
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def either():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    return either()


class Prover:
    def __init__(self, timeout):
        self.timeout = timeout
        self.queries = 0
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send(f"(set-option :timeout {timeout * 1000})")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def cone(self, design, net, side, lines, names, leaves):
        stack = [net]
        while stack:
            current = stack[-1]
            key = (side, current)
            if key in names:
                stack.pop()
                continue
            driver = design.netlist.drivers.get(current)
            symbol = f"s{len(names)}"
            if driver is None:
                names[key] = "false"
                stack.pop()
                continue
            if driver[0] == "port":
                names[key] = leaves.setdefault(("port", current), f"l{len(leaves)}")
                stack.pop()
                continue
            inst, pin = driver
            cell = design.cells[inst.master]
            if cell.kind == "register":
                leaf = leaves.setdefault(("register", base_name(inst.name)), f"l{len(leaves)}")
                names[key] = f"(not {leaf})" if pin == "QN" else leaf
                stack.pop()
                continue
            if inst.name in design.blocks:
                bit = len(inst.pins[pin]) - 1 - inst.pins[pin].index(current)
                names[key] = leaves.setdefault(("block", inst.name, pin, bit), f"l{len(leaves)}")
                stack.pop()
                continue
            if cell.kind != "comb":
                raise SystemExit(f"cones: a proof reaches the clock cell {inst.name}")
            template = parse_function(cell.functions[pin])
            inputs = {name: nets[0] for name, nets in inst.pins.items() if name not in cell.outputs() and nets}
            missing = [net for net in inputs.values() if net is not None and (side, net) not in names]
            if missing:
                stack.extend(missing)
                continue
            values = {name: names[(side, net)] if net is not None else "false" for name, net in inputs.items()}
            body = re.sub(r"\{(\w+)\}", lambda found: values.get(found.group(1), "false"), template)
            lines.append(f"(define-fun {symbol} () Bool {body})")
            names[key] = symbol
            stack.pop()
        return names[(side, net)]

    def equal(self, release, release_net, patched, patched_net, inverse, held):
        lines = []
        names = {}
        leaves = {}
        for port, value in held.items():
            leaves[("port", port)] = "true" if value else "false"
        left = self.cone(release, release_net, "r", lines, names, leaves) if release else release_net
        right = self.cone(patched, patched_net, "p", lines, names, leaves)
        if inverse:
            right = f"(not {right})"
        declarations = [f"(declare-const {symbol} Bool)" for symbol in leaves.values() if symbol.startswith("l")]
        self.send("(push 1)")
        self.send("\n".join(declarations + lines))
        self.send(f"(assert (not (= {left} {right})))")
        self.send("(check-sat)")
        self.send("(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.queries += 1
        if answer == "unsat":
            return True
        if answer == "sat":
            return False
        raise SystemExit(f"cones: z3 gave {answer!r} on {release_net} against {patched_net}")


def pattern_list(text):
    return [re.compile("^" + ".*".join(re.escape(part) for part in item.split("*")) + "$") for item in text]


def matches(name, patterns):
    return any(pattern.match(name) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Cones of the patched netlist that differ from the release layout")
    parser.add_argument("--release", required=True, help="the release layout's netlist")
    parser.add_argument("--patched", required=True, help="the resynthesized patched netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held constant")
    parser.add_argument("--expect", nargs="*", default=None, help="register patterns expected to differ")
    parser.add_argument("--prove", nargs="*", default=[], help="register patterns whose next state is proved")
    parser.add_argument("--prove-readers", action="store_true",
                        help="also prove every register, output, macro input and clock-gate enable "
                             "whose cone reads a register named by --prove")
    parser.add_argument("--move-clock", help="REGISTER=OTHER: REGISTER of --release is read with the clock of OTHER")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for one proof")
    parser.add_argument("--clock", nargs="*", default=[], help="NEW=REGISTER: a new flop takes the clock leaf of REGISTER")
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutate", help="register whose D driver is read inverted in the patched netlist")
    parser.add_argument("--dropped", nargs="*", default=[],
                        help="release registers that the patched synthesis may leave out; they stay in the layout")
    parser.add_argument("--out", required=True, help="folder for cones.tsv and patch.txt")
    parser.add_argument("--prefix", default="clip_eco")
    args = parser.parse_args()
    random.seed(args.seed)

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    release = Design(args.release, cells, "release")
    patched = Design(args.patched, cells, "patched")
    mutation = None
    if args.mutate:
        if args.mutate not in patched.registers:
            raise SystemExit(f"cones: no register {args.mutate} in the patched netlist")
        mutation = patched.netlist.drivers[patched.registers[args.mutate].pins["D"][0]][0].name

    # SHARED LEAVES
    leaves = {}
    held = {}
    full = (1 << args.patterns) - 1
    for item in args.hold:
        port, value = item.split("=")
        held[port] = value == "1"
        leaves[("port", port)] = full if held[port] else 0
    prover = Prover(args.timeout)
    proved = pattern_list(args.prove)
    old = Simulator(release, leaves, args.patterns)
    new = Simulator(patched, leaves, args.patterns, mutation)

    gone = sorted(set(release.registers) - set(patched.registers) - set(args.dropped))
    for key in args.dropped:
        if key in patched.registers:
            raise SystemExit(f"cones: {key} is listed as dropped but the patched netlist has it")
    if gone:
        raise SystemExit(f"cones: registers of the release missing in the patched netlist: {' '.join(gone[:10])}")

    # READERS OF THE PROVED REGISTERS
    # Random patterns seldom reach logic that reads the touched registers, so
    # with --prove-readers every point in their fan-out is proved as well.
    readers = set()
    if args.prove_readers:
        starts = [net for key, inst in patched.registers.items() if matches(key, proved)
                  for pin in ("Q", "QN") for net in inst.pins.get(pin, []) if net]
        readers = patched.fanout(starts)

    # REGISTERS
    faults = []
    differing = {}
    proved_readers = 0
    for key, inst in sorted(patched.registers.items()):
        if key not in release.registers:
            differing[key] = "new"
            continue
        before = old.net(release.registers[key].pins["D"][0])
        after = new.net(inst.pins["D"][0])
        if before is None or after is None:
            raise SystemExit(f"cones: the D input of {key} reaches a clock net")
        reader = inst.pins["D"][0] in readers and not matches(key, proved)
        proved_readers += reader
        if before != after:
            differing[key] = "changed"
        elif (matches(key, proved) or reader) and not prover.equal(release, release.registers[key].pins["D"][0],
                                                                   patched, inst.pins["D"][0], False, held):
            differing[key] = "changed"

    # OUTPUTS, MACRO INPUTS AND CLOCK-GATE ENABLES
    for port in patched.netlist.port_bits("output"):
        if any(port.startswith(name + "[") or port == name for name in ("scan_out",)):
            continue
        if old.net(port) != new.net(port):
            faults.append(f"output port {port}")
        elif port in readers and not prover.equal(release, port, patched, port, False, held):
            faults.append(f"output port {port}")
    for name, inst in patched.blocks.items():
        other = next((item for item in release.blocks.values() if item.name == name), None)
        if other is None:
            faults.append(f"macro {name} missing in the release")
            continue
        for pin, nets in inst.pins.items():
            if pin in cells[inst.master].outputs() or "clk" in pin.lower():
                continue
            for bit, (a, b) in enumerate(zip(nets, other.pins.get(pin, []))):
                if new.net(a) != old.net(b) or (a in readers and not prover.equal(release, b, patched, a, False, held)):
                    faults.append(f"macro pin {name}/{pin}[{len(nets) - 1 - bit}]")
    enables = {}
    for inst in release.gates.values():
        enables.setdefault(old.net(inst.pins["ENA"][0]), []).append(inst.name)
    for inst in patched.gates.values():
        if new.net(inst.pins["ENA"][0]) not in enables:
            faults.append(f"clock-gate enable {inst.name}/ENA")

    # CLOCKS
    # Every register of both netlists has the same clock source, and paired
    # clock gates have equal enables.
    moved = dict([args.move_clock.split("=", 1)]) if args.move_clock else {}
    for key, inst in sorted(patched.registers.items()):
        if key not in release.registers:
            continue
        reference = release.registers[moved.get(key, key)] if moved.get(key, key) in release.registers else None
        if reference is None:
            raise SystemExit(f"cones: no register {moved[key]} for --move-clock")
        if release.clock_source(reference) != patched.clock_source(inst):
            faults.append(f"clock of {key}")
    gates = {inst.name: inst for inst in release.gates.values()}
    for name, inst in patched.gates.items():
        other = gates.get(name)
        if other is None:
            continue
        a, b = other.pins["ENA"][0], inst.pins["ENA"][0]
        if old.net(a) != new.net(b) or (b in readers and not prover.equal(release, a, patched, b, False, held)):
            faults.append(f"clock-gate enable {name}/ENA")
    if faults:
        raise SystemExit("cones: unexpected differences: " + ", ".join(faults[:20]))

    # RELEASE NETS BY SIGNATURE
    # Clock nets and constants are never reused: a constant net of the release
    # may be the scan enable's tree, which is 0 only in functional mode.
    by_value = {}
    for net, driver in release.netlist.drivers.items():
        if net in release.clock_nets:
            continue
        value = old.net(net)
        if value is None or value in (0, full):
            continue
        if driver[0] == "port":
            reference = {"port": net}
        else:
            inst, pin = driver
            if cells[inst.master].kind not in ("comb", "register"):
                continue
            reference = {"instance": database_name(inst.name), "pin": pin}
        by_value.setdefault(value, []).append((net, reference))

    def proven(net, candidates, inverse):
        found = [reference for other, reference in candidates
                 if prover.equal(release, other, patched, net, inverse, held)]
        return found[:8]

    # CONE TRANSFER
    created = []
    resolved = {}
    owners = {}
    new_names = {}
    counter = [0]

    def fresh_net():
        counter[0] += 1
        return f"{args.prefix}_net_{counter[0]}"

    def resolve(net, owner):
        if net in resolved:
            owners.setdefault(net, set()).add(owner)
            return resolved[net]
        value = new.net(net)
        if value is None:
            raise SystemExit(f"cones: the cone of {owner} reaches the clock net {net}")
        driver = patched.netlist.drivers.get(net)
        if driver and driver[0] != "port" and cells[driver[0].master].kind == "register":
            key = base_name(driver[0].name)
            if key not in release.registers:
                resolved[net] = {"new": new_names.setdefault(key, fresh_net())}
                return resolved[net]
        same = proven(net, by_value[value][:16], False) if value in by_value else []
        if same:
            resolved[net] = {"existing": same}
            return resolved[net]
        if value in (0, full) and prover.equal(None, "true" if value else "false", patched, net, False, held):
            counter[0] += 1
            name = f"{args.prefix}_tie_{counter[0]}"
            output = fresh_net()
            master = "TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L"
            created.append({"name": name, "master": master, "pins": {"H" if value else "L": {"new": output}},
                            "output": "H" if value else "L", "owners": [owner]})
            resolved[net] = {"new": output}
            return resolved[net]
        inverse = proven(net, by_value[value ^ full][:16], True) if value ^ full in by_value else []
        if inverse:
            counter[0] += 1
            output = fresh_net()
            created.append({"name": f"{args.prefix}_{counter[0]}", "master": "INVx1_ASAP7_75t_L",
                            "pins": {"A": {"existing": inverse}, "Y": {"new": output}},
                            "output": "Y", "owners": [owner]})
            resolved[net] = {"new": output}
            return resolved[net]
        inst, pin = driver
        cell = cells[inst.master]
        if cell.kind != "comb" or inst.name in patched.blocks:
            raise SystemExit(f"cones: the cone of {owner} needs {inst.name}/{pin}, which no release net carries")
        if inst.master.startswith("BUF"):
            input_net = next(nets[0] for name, nets in inst.pins.items() if name not in cell.outputs())
            resolved[net] = resolve(input_net, owner)
            return resolved[net]
        counter[0] += 1
        entry = {"name": f"{args.prefix}_{counter[0]}", "master": inst.master, "pins": {}, "output": pin,
                 "owners": [owner]}
        created.append(entry)
        output = fresh_net()
        resolved[net] = {"new": output}
        for name, nets in inst.pins.items():
            if not nets or nets[0] is None:
                continue
            if name in cell.outputs():
                if name == pin:
                    entry["pins"][name] = {"new": output}
                continue
            entry["pins"][name] = resolve(nets[0], owner)
        return resolved[net]

    flops = []
    reconnect = []
    for key, status in differing.items():
        inst = patched.registers[key]
        data = resolve(inst.pins["D"][0], key)
        if status == "new":
            if "QN" not in inst.pins or "Q" in inst.pins:
                raise SystemExit(f"cones: the new register {key} is a {inst.master}; the patch writes QN flops only")
            flops.append({"name": database_name(inst.name), "register": key, "master": inst.master, "D": data,
                          "QN": {"new": new_names.setdefault(key, fresh_net())},
                          "clock": clock_neighbour(key, inst, patched, release, args.clock)})
        else:
            reconnect.append({"instance": database_name(release.registers[key].name), "register": key,
                              "pin": "D", "net": data})

    # REPORTS
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cone_cells = {key: 0 for key in differing}
    for entry in created:
        for owner in entry["owners"]:
            cone_cells[owner] += 1
    with open(out / "cones.tsv", "w") as table:
        table.write("register\tstatus\tnew_cells\n")
        for key, status in differing.items():
            table.write(f"{key}\t{status}\t{cone_cells[key]}\n")
    # One line an edit, fields split by single spaces, so that Tcl reads it
    # with split and the escaped names stay as they are.
    with open(out / "patch.txt", "w") as handle:
        for flop in flops:
            handle.write(f"flop {flop['name']} {flop['master']} {flop['clock']} "
                         f"D={net_field(flop['D'])} QN={net_field(flop['QN'])}\n")
        for entry in created:
            pins = " ".join(f"{pin}={net_field(net)}" for pin, net in entry["pins"].items())
            handle.write(f"cell {entry['name']} {entry['master']} {pins}\n")
        for item in reconnect:
            handle.write(f"reconnect {item['instance']} {item['pin']} {net_field(item['net'])}\n")

    kinds = {}
    for entry in created:
        kinds[entry["master"]] = kinds.get(entry["master"], 0) + 1
    print(f"cones: {len(release.registers)} release registers, {len(patched.registers)} patched, "
          f"{sum(1 for s in differing.values() if s == 'new')} new, "
          f"{sum(1 for s in differing.values() if s == 'changed')} changed")
    for key, status in differing.items():
        print(f"cones: {status:8s} {key} ({cone_cells[key]} new cells)")
    print(f"cones: {prover.queries} proofs with z3")
    if args.prove_readers:
        print(f"cones: {proved_readers} registers outside --prove read the proved ones, each proved")
    print(f"cones: {len(created)} new cells: " + " ".join(f"{master} {count}" for master, count in sorted(kinds.items())))

    if args.expect is not None:
        expected = pattern_list(args.expect)
        stray = [key for key in differing if not matches(key, expected)]
        if stray:
            raise SystemExit("cones: registers differ that the change does not explain: " + " ".join(stray))


def net_field(net):
    if "new" in net:
        return "new:" + net["new"]
    return ",".join(f"port:{item['port']}" if "port" in item else f"pin:{item['instance']}/{item['pin']}"
                    for item in net["existing"])


# CLOCK LEAF OF A NEW FLOP
# A new flop takes the leaf of a release register clocked exactly as it is in
# the patched netlist (same clock net there), the one whose name shares the
# longest stem with it.
def clock_neighbour(key, inst, patched, release, choices):
    clock = inst.pins["CLK"][0]
    for choice in choices:
        pattern, neighbour = choice.split("=", 1)
        if not matches(key, pattern_list([pattern])):
            continue
        other = patched.registers.get(base_name(neighbour))
        if other is None or base_name(neighbour) not in release.registers:
            raise SystemExit(f"cones: the clock neighbour {neighbour} of {key} is no register of both netlists")
        if other.pins["CLK"][0] != clock:
            raise SystemExit(f"cones: {neighbour} is clocked otherwise than {key} in the patched netlist")
        return database_name(release.registers[base_name(neighbour)].name)
    best = None
    for other_key, other in patched.registers.items():
        if other_key not in release.registers or other.pins["CLK"][0] != clock:
            continue
        stem = len(common_prefix(key, other_key))
        rank = (stem, -len(other_key), other_key)
        if best is None or rank > best[0]:
            best = (rank, other_key)
    if best is None:
        raise SystemExit(f"cones: no release register shares the clock of {key}")
    return database_name(release.registers[best[1]].name)


def common_prefix(a, b):
    length = 0
    for x, y in zip(a, b):
        if x != y:
            break
        length += 1
    return a[:length]


if __name__ == "__main__":
    main()
