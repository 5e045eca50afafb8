import os
import re
import sys

from openroad import Design, Tech

ENTRY = re.compile(r"^u_kernel\.u_regfile\.g_entry\\?\[\d+\\?\]\.term[35]\\?\[\d+\\?\]")
OPERAND = re.compile(r"^u_kernel\.g_lane\\?\[(\d+)\\?\]\.u_lane\.sample_[iq]\\?\[\d+\\?\]")
REGISTER = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")


def verdict(status, text):
    print(f"CHECK read-wires {status}: {text}")
    sys.stdout.flush()
    os._exit(0 if status == "PASS" else 1)


def plain(name):
    return name.replace("\\", "")


# LAYOUT
tech = Tech()
try:
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split() + os.environ["MACRO_LEF"].split():
        tech.readLef(lef)
    design = Design(tech)
    if not os.path.exists(os.environ["CHECK_DEF"]):
        raise FileNotFoundError(os.environ["CHECK_DEF"])
    design.readDef(os.environ["CHECK_DEF"])
    limit = float(os.environ["CHECK_LIMIT_UM"])
except (KeyError, ValueError, OSError) as error:
    verdict("FAIL", f"cannot read the layout: {error!r}")
block = design.getBlock()
if block is None:
    verdict("FAIL", f"{os.environ['CHECK_DEF']} holds no design")
dbu = block.getDbUnitsPerMicron()

# REGISTERS
# DEF names escape the brackets, so the patterns take an optional backslash.
entries = set()
operands = []
lanes = set()
for inst in block.getInsts():
    name = inst.getName()
    if ENTRY.match(name):
        entries.add(name)
    elif OPERAND.match(name):
        operands.append(inst)
        lanes.add(OPERAND.match(name).group(1))
if len(entries) != 384 or not lanes or len(operands) != 24 * len(lanes):
    verdict("FAIL", f"found {len(entries)} register-file entry flops and {len(operands)} sample operand "
                    f"flops in {len(lanes)} lanes (expected 384 and 24 a lane)")


# READ CONE
# A net belongs to a read port when it lies between an entry flop and a sample
# operand flop. Nets that reach only other flops, such as the scheduler's
# entry address, are the select logic and are left out.
def driver_of(net):
    output = net.getFirstOutput()
    return output.getInst() if output is not None else None


def is_register(inst):
    master = inst.getMaster()
    return master.isBlock() or REGISTER.match(master.getName()) is not None


reach = {}


def reaches_entry(net, depth=0):
    key = net.getName()
    if key in reach:
        return reach[key]
    reach[key] = False
    inst = driver_of(net)
    found = False
    if inst is not None:
        if inst.getName() in entries:
            found = True
        elif not is_register(inst) and depth < 40:
            for iterm in inst.getITerms():
                source = iterm.getNet()
                if iterm.isInputSignal() and source is not None and reaches_entry(source, depth + 1):
                    found = True
    reach[key] = found
    return found


read_nets = {}
for operand in operands:
    data = operand.findITerm("D")
    net = data.getNet() if data is not None else None
    if net is None:
        verdict("FAIL", f"{plain(operand.getName())} has no D net")
    if not reaches_entry(net):
        verdict("FAIL", f"{plain(operand.getName())} is not reached from any register-file entry")
    pending = [net]
    while pending:
        net = pending.pop()
        if net.getName() in read_nets:
            continue
        read_nets[net.getName()] = (net, operand.getName())
        inst = driver_of(net)
        if inst.getName() in entries:
            continue
        for iterm in inst.getITerms():
            source = iterm.getNet()
            if iterm.isInputSignal() and source is not None and reaches_entry(source):
                pending.append(source)

# LENGTHS
# With routing, a net's figure is all of its wire, the branches to other loads
# included. Without, it is the half-perimeter of its pins, only an estimate.
# A routed net whose pins span more than its wire no longer matches its
# routing (a cell moved after the router), and fails.
routed = sum(1 for net, _ in read_nets.values() if net.getWire() is not None)
if 0 < routed < len(read_nets):
    verdict("FAIL", f"{routed} of {len(read_nets)} read-port nets are routed: the DEF is routed only in part")
mode = "routed" if routed else "estimate"

lengths = []
stale = []
longest_by_driver = {"entry": 0.0, "mux": 0.0}
for name, (net, operand) in read_nets.items():
    box = net.getTermBBox()
    span = (box.dx() + box.dy()) / dbu
    length = span
    if routed:
        length = net.getWire().getLength() / dbu
        if span > length + 2.0:
            stale.append((span, length, plain(name)))
    driver = driver_of(net).getName()
    kind = "entry" if driver in entries else "mux"
    longest_by_driver[kind] = max(longest_by_driver[kind], length)
    lengths.append((length, plain(name), plain(driver), plain(operand)))
lengths.sort(reverse=True)

# REPORT
print(f"read-port nets: {len(read_nets)} ({len(operands)} sample operand flops in {len(lanes)} lanes), "
      f"figures: {mode}")
print(f"longest net driven by an entry flop: {longest_by_driver['entry']:.1f} um")
print(f"longest net driven by the read mux: {longest_by_driver['mux']:.1f} um")
print("longest nets:")
for length, name, driver, operand in lengths[:10]:
    print(f"  {length:7.1f} um  {name}  from {driver}  to {operand}")

longest, name, driver, operand = lengths[0]
where = f"{name} to {operand}"
if not routed:
    figure = f"longest read-port net {longest:.1f} um by half-perimeter ({where}), limit {limit:g} um"
    if longest >= limit:
        verdict("FAIL", f"{figure}; an estimate, the DEF has no routing")
    verdict("PASS", f"estimate only, not a routed figure: {figure}; the DEF has no routing")
figure = f"longest read-port net {longest:.1f} um routed ({where}), limit {limit:g} um"
if stale:
    span, length, name = max(stale)
    verdict("FAIL", f"{len(stale)} routed read-port nets span more than their wire, such as {name} "
                    f"({span:.1f} um of pins, {length:.1f} um of wire); {figure}")
verdict("PASS" if longest < limit else "FAIL", figure)
