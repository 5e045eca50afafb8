import re
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins        # pin name to a list of bit nets, most significant first


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}         # port name to (direction, width)
        self.widths = {}        # every declared net or port to its (msb, lsb)
        self.instances = []
        self.drivers = {}
        self.loads = defaultdict(list)

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        found = []
        for name, (kind, _) in self.ports.items():
            if kind == direction:
                found.extend(self.bits(name))
        return found

    def index(self, outputs):
        """Fills drivers and loads; outputs maps a master to its output pins."""
        for bit in self.port_bits("input"):
            self.drivers[bit] = ("port", bit)
        for bit in self.port_bits("output"):
            self.loads[bit].append(("port", bit))
        for inst in self.instances:
            outs = outputs(inst.master)
            for pin, nets in inst.pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in outs:
                        self.drivers[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        found = TOKEN.match(text, position)
        if not found:
            raise NetlistError(f"cannot read the netlist at {text[position:position + 40]!r}")
        position = found.end()
        kind = found.lastgroup
        if kind == "space":
            continue
        value = found.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.stream[self.at] if self.at < len(self.stream) else (None, None)

    def take(self, expected=None):
        if self.at >= len(self.stream):
            raise NetlistError("the netlist ends early")
        kind, value = self.stream[self.at]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.at})")
        self.at += 1
        return kind, value

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, netlist):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return [None] * constant_width(value)
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in a connection (token {self.at})")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return netlist.bits(value)


def constant_width(text):
    width = text.split("'")[0]
    return int(width) if width else 32


def read(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(text)
    netlist = Netlist()
    modules = 0
    while parser.peek()[0] is not None:
        kind, value = parser.take()
        if value != "module":
            raise NetlistError(f"expected a module, found {value!r}")
        modules += 1
        if modules > 1:
            raise NetlistError("the netlist has more than one module; a flat netlist is expected")
        netlist.top = parser.take()[1]
        parser.skip_statement()
        read_body(parser, netlist)
    if netlist.top is None:
        raise NetlistError(f"{path} holds no module")
    return netlist


def read_body(parser, netlist):
    while True:
        kind, value = parser.take()
        if value == "endmodule":
            return
        if value in ("input", "output", "inout", "wire"):
            span = (None, None)
            if parser.peek()[1] == "[":
                span = parser.range()
            while True:
                name = parser.take()[1]
                netlist.widths[name] = span
                if value != "wire":
                    width = 1 if span[0] is None else abs(span[0] - span[1]) + 1
                    netlist.ports[name] = (value, width)
                if parser.take()[1] == ";":
                    break
            continue
        if value == "assign":
            raise NetlistError("the netlist has an assign statement, which this reader does not follow")
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in the module body (token {parser.at})")
        master = value
        if parser.peek()[1] == "#":
            raise NetlistError(f"{master} has parameters, which a cell netlist never gives")
        name = parser.take()[1]
        parser.take("(")
        pins = {}
        if parser.peek()[1] != ")":
            while True:
                parser.take(".")
                pin = parser.take()[1]
                parser.take("(")
                pins[pin] = parser.expression(netlist) if parser.peek()[1] != ")" else []
                parser.take(")")
                if parser.take()[1] == ")":
                    break
        else:
            parser.take(")")
        parser.take(";")
        netlist.instances.append(Instance(master, name, pins))
