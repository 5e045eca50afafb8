#!/usr/bin/env python3
"""Prove the next state of some registers equal in two netlists, exhaustively.

Each register's D cone is read from both netlists down to registers (by
name, Q taken as the complement of QN) and input ports. Every assignment of
the split leaves is a cofactor: constants are carried through both cones,
and the leaves that still reach an output must be few enough to enumerate.
Generated C then evaluates both cones on every value of those leaves, 64 at
a time, and any difference fails with a counterexample. A cofactor whose
support is too large cannot be decided, and fails too.
"""
import argparse
import itertools
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "eco" / "clip"))
import netlist as reader  # noqa: E402
from cones import Cell, base_name, read_liberty  # noqa: E402


COMPILED = {}


def pin_inputs(cell, pin):
    return compiled_pin(cell, pin)[0]


def compiled_pin(cell, pin):
    key = (cell.name, pin, cell.functions[pin])
    if key not in COMPILED:
        text = cell.functions[pin]
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        if re.search(r"\w\s+\w", expression):
            verdict("FAIL", f"cannot read the function {text!r} of {cell.name}")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        expression = re.sub(r"\b1\b", "FULL", expression)
        COMPILED[key] = (names, compile(expression, text, "eval"))
    return COMPILED[key]


def verdict(status, text):
    print(f"CHECK prove-cones {status}: {text}")
    sys.exit(0 if status == "PASS" else 1)


# CONES
class Cone:
    def __init__(self, path, cells, registers, held):
        self.netlist = reader.read(path)
        self.cells = cells
        unknown = {inst.master for inst in self.netlist.instances
                   if inst.master not in cells and not reader.PHYSICAL.match(inst.master)}
        if unknown:
            verdict("FAIL", f"{path} uses cells without Liberty: {' '.join(sorted(unknown)[:8])}")
        self.netlist.instances = [inst for inst in self.netlist.instances if inst.master in cells]
        self.netlist.index(lambda master: cells[master].outputs())
        flops = {base_name(inst.name): inst for inst in self.netlist.instances
                 if cells[inst.master].kind == "register"}
        self.roots = {}
        for name in registers:
            if name not in flops:
                verdict("FAIL", f"{path} has no register {name}")
            self.roots[name] = flops[name].pins["D"][0]
        self.held = held
        self.gates = []          # (net, cell, inputs by pin) in topological order
        self.leaves = {}         # net to its leaf key
        seen = set()
        for net in self.roots.values():
            self.walk(net, seen)

    def walk(self, net, seen):
        stack = [(net, False)]
        while stack:
            net, done = stack.pop()
            if done:
                driver = self.netlist.drivers[net]
                inst, pin = driver
                cell = self.cells[inst.master]
                inputs = {name: inst.pins[name][0] for name in pin_inputs(cell, pin)}
                self.gates.append((net, cell, pin, inputs))
                continue
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                self.leaves[net] = ("const", net == "1'b1")
                continue
            driver = self.netlist.drivers.get(net)
            if driver is None:
                verdict("FAIL", f"net {net} has no driver")
            if driver[0] == "port":
                self.leaves[net] = ("port", driver[1])
                continue
            inst, pin = driver
            cell = self.cells[inst.master]
            if cell.kind == "register":
                self.leaves[net] = ("register", base_name(inst.name), pin == "QN")
                continue
            if cell.kind != "comb" or pin not in cell.functions:
                verdict("FAIL", f"the cone reaches {inst.master} {inst.name}, which is not plain logic")
            stack.append((net, True))
            for name in pin_inputs(cell, pin):
                stack.append((inst.pins[name][0], False))


def leaf_variable(key):
    """The variable of a leaf and whether the net is its complement."""
    if key[0] == "register":
        return f"reg:{key[1]}", key[2]
    if key[0] == "port":
        return f"port:{key[1]}", False
    return None, False


# CONSTANTS
def propagate(cone, fixed):
    """Net values under the fixed variables: True, False or None (free)."""
    values = {}
    for net, key in cone.leaves.items():
        if key[0] == "const":
            values[net] = key[1]
            continue
        variable, inverted = leaf_variable(key)
        value = fixed.get(variable)
        values[net] = None if value is None else value != inverted
    for net, cell, pin, inputs in cone.gates:
        names, code = compiled_pin(cell, pin)
        free = [name for name in names if values[inputs[name]] is None]
        outcomes = set()
        for bits in itertools.product((False, True), repeat=len(free)):
            scope = {name: int(values[inputs[name]]) for name in names if name not in free}
            scope.update({name: int(bit) for name, bit in zip(free, bits)})
            scope["FULL"] = 1
            outcomes.add(eval(code, {}, scope) & 1)
            if len(outcomes) > 1:
                break
        values[net] = bool(outcomes.pop()) if len(outcomes) == 1 else None
    return values


def support(cone, values):
    used = set()
    pending = [net for net in cone.roots.values() if values[net] is None]
    drivers = {net: (cell, pin, inputs) for net, cell, pin, inputs in cone.gates}
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in cone.leaves:
            variable, _ = leaf_variable(cone.leaves[net])
            if variable is not None:
                used.add(variable)
            continue
        cell, pin, inputs = drivers[net]
        pending.extend(inputs[name] for name in depends(cell, pin, inputs, values))
    return used


def depends(cell, pin, inputs, values):
    """The free inputs on which the gate's output still depends."""
    names, code = compiled_pin(cell, pin)
    free = [name for name in names if values[inputs[name]] is None]
    table = {}
    for bits in itertools.product((0, 1), repeat=len(free)):
        scope = {name: int(values[inputs[name]]) for name in names if name not in free}
        scope.update(dict(zip(free, bits)))
        scope["FULL"] = 1
        table[bits] = eval(code, {}, scope) & 1
    needed = []
    for position, name in enumerate(free):
        if any(table[bits] != table[bits[:position] + (1,) + bits[position + 1:]]
               for bits in table if bits[position] == 0):
            needed.append(name)
    return needed


# C
def c_expression(text, operands):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ALL", re.sub(r"\b0\b", "0ull", expression))
    return re.sub(r"[A-Za-z_]\w*", lambda found: found.group(0) if found.group(0) in ("ALL", "ull") else operands[found.group(0)],
                  expression)


def emit(cone, values, order, prefix):
    """C lines that compute each root of the cone into out_<prefix>[i]."""
    lines = []
    names = {}
    for index, (net, key) in enumerate(cone.leaves.items()):
        if values[net] is not None:
            names[net] = "ALL" if values[net] else "0ull"
            continue
        variable, inverted = leaf_variable(key)
        if variable not in order:
            # Every path from this leaf to a root passes a gate that the
            # cofactor holds constant, so its value cannot matter.
            names[net] = "0ull"
            continue
        names[net] = f"(~v[{order[variable]}])" if inverted else f"v[{order[variable]}]"
    for index, (net, cell, pin, inputs) in enumerate(cone.gates):
        if values[net] is not None:
            names[net] = "ALL" if values[net] else "0ull"
            continue
        name = f"{prefix}{index}"
        needed = depends(cell, pin, inputs, values)
        operands = {pin_name: names[inputs[pin_name]] if pin_name in needed or values[inputs[pin_name]] is not None
                    else "0ull" for pin_name in compiled_pin(cell, pin)[0]}
        lines.append(f"    uint64_t {name} = {c_expression(cell.functions[pin], operands)};")
        names[net] = name
    for position, register in enumerate(sorted(cone.roots)):
        lines.append(f"    out_{prefix}[{position}] = {names[cone.roots[register]]};")
    return lines


def program(first, second, values_a, values_b, variables):
    order = {variable: index for index, variable in enumerate(variables)}
    count = len(first.roots)
    low = min(len(variables), 6)
    lines = ["#include <stdint.h>", "#include <stdio.h>", "#define ALL (~0ull)",
             "static const uint64_t pattern[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull,",
             "    0xF0F0F0F0F0F0F0F0ull, 0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};",
             "int main(void) {",
             f"    uint64_t v[{max(len(variables), 1)}];",
             f"    uint64_t out_a[{count}], out_b[{count}];",
             f"    uint64_t words = 1ull << {max(len(variables) - 6, 0)};",
             "    for (uint64_t word = 0; word < words; word++) {"]
    for index in range(low):
        lines.append(f"    v[{index}] = pattern[{index}];")
    for index in range(low, len(variables)):
        lines.append(f"    v[{index}] = ((word >> {index - 6}) & 1) ? ALL : 0ull;")
    lines += emit(first, values_a, order, "a")
    lines += emit(second, values_b, order, "b")
    mask = "ALL" if len(variables) >= 6 else f"((1ull << {1 << len(variables)}) - 1)"
    lines += [f"    for (int i = 0; i < {count}; i++) {{",
              f"        uint64_t diff = (out_a[i] ^ out_b[i]) & {mask};",
              "        if (diff) {",
              "            int bit = __builtin_ctzll(diff);",
              "            printf(\"differ %d %llu %d\\n\", i, (unsigned long long)word, bit);",
              "            return 1;",
              "        }",
              "    }",
              "    }",
              "    printf(\"equal %llu\\n\", (unsigned long long)words);",
              "    return 0;",
              "}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", required=True, help="netlist, such as the final one")
    parser.add_argument("--second", required=True, help="netlist, such as the synthesized one")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--split", nargs="*", default=[], help="leaves taken by cofactors (reg:NAME or port:NAME)")
    parser.add_argument("--hold", nargs="*", default=[], help="port:NAME=0|1, held in every cofactor")
    parser.add_argument("--max-support", type=int, default=32)
    parser.add_argument("--mutate", help="a register of the second netlist whose next state is read inverted")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[name] = value == "1"
    first = Cone(args.first, cells, args.registers, held)
    second = Cone(args.second, cells, args.registers, held)
    if args.mutate:
        if args.mutate not in second.roots:
            verdict("FAIL", f"--mutate names {args.mutate}, which is not proved")
        net = second.roots[args.mutate]
        for index, (gate_net, cell, pin, inputs) in enumerate(second.gates):
            if gate_net == net:
                mutant = Cell(cell.name + "_inverted")
                mutant.kind = cell.kind
                mutant.directions = cell.directions
                mutant.functions = dict(cell.functions)
                mutant.functions[pin] = f"!({cell.functions[pin]})"
                second.gates[index] = (gate_net, mutant, pin, inputs)
    print(f"prove-cones: {len(args.registers)} registers, cones of {len(first.gates)} and {len(second.gates)} gates")

    os.makedirs(args.work, exist_ok=True)
    cofactors = list(itertools.product((False, True), repeat=len(args.split)))
    jobs = []
    for number, bits in enumerate(cofactors):
        fixed = dict(held)
        fixed.update(dict(zip(args.split, bits)))
        values_a = propagate(first, fixed)
        values_b = propagate(second, fixed)
        variables = sorted(support(first, values_a) | support(second, values_b))
        label = " ".join(f"{name}={int(bit)}" for name, bit in zip(args.split, bits)) or "none"
        if len(variables) > args.max_support:
            verdict("FAIL", f"cofactor {label} leaves {len(variables)} leaves, over {args.max_support}: undecided")
        source = os.path.join(args.work, f"cofactor{number}.c")
        binary = os.path.join(args.work, f"cofactor{number}")
        with open(source, "w") as handle:
            handle.write(program(first, second, values_a, values_b, variables))
        built = subprocess.run(["cc", "-O2", "-o", binary, source], capture_output=True, text=True)
        if built.returncode != 0:
            verdict("FAIL", f"the C of cofactor {label} does not build: {built.stderr[:300]}")
        jobs.append((label, variables, binary))

    # The cofactors run side by side, each on its own core.
    running = []
    results = {}
    pending = list(jobs)
    while pending or running:
        while pending and len(running) < args.jobs:
            label, variables, binary = pending.pop(0)
            running.append((label, variables, subprocess.Popen([binary], stdout=subprocess.PIPE, text=True)))
        label, variables, process = running.pop(0)
        output, _ = process.communicate()
        results[label] = (variables, process.returncode, output)
    for label, variables, binary in jobs:
        variables, code, output = results[label]
        answer = output.split()
        if code == 1 and answer and answer[0] == "differ":
            register = sorted(first.roots)[int(answer[1])]
            index = int(answer[2]) * 64 + int(answer[3])
            values = {variable: (index >> position) & 1 for position, variable in enumerate(variables)}
            shown = " ".join(f"{name}={value}" for name, value in list(values.items())[:12])
            verdict("FAIL", f"{register} differs under {label}, {shown}")
        if code != 0 or not answer or answer[0] != "equal":
            verdict("FAIL", f"cofactor {label} gave no answer: {output[:200]}")
        print(f"prove-cones: cofactor {label}: equal over all 2^{len(variables)} values of its {len(variables)} leaves")
    verdict("PASS", f"{len(args.registers)} registers have equal next states in {len(cofactors)} cofactors, "
                    f"every value of the remaining leaves tried")


if __name__ == "__main__":
    main()
