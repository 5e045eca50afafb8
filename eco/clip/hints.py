#!/usr/bin/env python3
"""Proof hints of the CLIP ECO layout: the release synthesis's stages, with the
cones of the new and changed registers taken from the patched synthesis's."""
import argparse
import os
import re
import shutil
import sys

BOXES = {"ICGx1_ASAP7_75t_L": {"GCLK"}, "fakeram7_256x32": {"rd_out"}, "fakeregfile_64x64": {"rdata_out"}}


def is_register(kind):
    return kind.startswith("$") and ("dff" in kind or "dlatch" in kind)


def outputs(kind):
    if is_register(kind):
        return {"Q"}
    if kind.startswith("$"):
        return {"X", "Y", "CO"}
    if kind not in BOXES:
        stop(f"no pin directions for the cell {kind}")
    return BOXES[kind]
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$.]*|\d+'[hdb][0-9a-fA-FxXzZ_]+|\d+|\S")


def stop(text):
    raise SystemExit(f"hints: {text}")


# PARSER
def tokens(text):
    return TOKEN.findall(text)


def constant(token):
    width, rest = token.split("'", 1)
    base, digits = rest[0], rest[1:].replace("_", "")
    if base == "h":
        value = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else "xxxx" for d in digits)
    elif base == "b":
        value = digits
    else:
        value = f"{int(digits):b}"
    value = value[-int(width):].rjust(int(width), "0")
    return [("'", bit) for bit in value]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.ranges = {}
        self.declared = {}
        self.inputs = set()
        self.assigns = []
        self.cells = []
        statement, first = "", None
        for number, line in enumerate(self.lines):
            if statement == "":
                stripped = line.strip()
                if not stripped or stripped.startswith(("/*", "module", "endmodule")):
                    continue
                first = number
            statement += " " + line
            if not line.rstrip().endswith(";"):
                continue
            self.read(statement.strip(), first, number)
            statement = ""
        self.drivers = {}
        for index, (lhs, _, _, _) in enumerate(self.assigns):
            for bit in lhs:
                self.drive(bit, ("assign", index))
        for index, cell in enumerate(self.cells):
            for pin in outputs(cell["type"]):
                for bit in cell["pins"].get(pin, []):
                    self.drive(bit, ("cell", index))

    def drive(self, bit, source):
        if bit[0] == "'":
            stop(f"{self.path}: a constant is driven")
        if bit in self.drivers:
            stop(f"{self.path}: {show(bit)} has two drivers")
        self.drivers[bit] = source

    def read(self, text, first, last):
        words = tokens(text)
        if words[0] in ("wire", "input", "output"):
            span = None
            if words[1] == "[":
                span = (int(words[2]), int(words[4]))
                name = words[6]
            else:
                name = words[1]
            self.ranges[name.lstrip("\\")] = span
            self.declared.setdefault(name.lstrip("\\"), []).append(first)
            if words[0] == "input":
                self.inputs.add(name.lstrip("\\"))
            return
        if words[0] == "assign":
            equals = words.index("=")
            lhs = self.bits(words[1:equals])
            rhs = words[equals + 1:-1]
            if any(word in "~&|^()" for word in rhs):
                operands = []
                position = 0
                while position < len(rhs):
                    word = rhs[position]
                    if word in "~&|^()":
                        operands.append(word)
                        position += 1
                        continue
                    end = position + 1
                    if end < len(rhs) and rhs[end] == "[":
                        end = rhs.index("]", end) + 1
                    bits = self.bits(rhs[position:end])
                    if len(bits) != 1:
                        stop(f"{self.path}:{first + 1}: an operand is not one bit")
                    operands.append(bits[0])
                    position = end
                if len(lhs) != 1:
                    stop(f"{self.path}:{first + 1}: an expression drives {len(lhs)} bits")
                self.assigns.append((lhs, "expr", operands, (first, last)))
            else:
                source = self.bits(rhs)
                if len(source) != len(lhs):
                    stop(f"{self.path}:{first + 1}: {len(lhs)} bits take {len(source)}")
                self.assigns.append((lhs, "bits", source, (first, last)))
            return
        kind = words[0].lstrip("\\")
        position = 1
        parameters = ""
        if words[1] == "#":
            depth, end = 0, 2
            while True:
                depth += words[end] == "("
                depth -= words[end] == ")"
                if depth == 0:
                    break
                end += 1
            parameters = text[text.index("#"):]
            parameters = parameters[:parameters.index(words[end + 1])].strip()
            position = end + 1
        name = words[position]
        pins = {}
        body = words[position + 2:-2]
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                depth, end = 0, index + 2
                while True:
                    depth += body[end] == "("
                    depth -= body[end] == ")"
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = self.bits(body[index + 3:end])
                index = end + 1
            else:
                index += 1
        self.cells.append({"type": kind, "parameters": parameters, "name": name, "pins": pins, "lines": (first, last)})

    def bits(self, words):
        if not words:
            return []
        if words[0] == "{":
            inner = words[1:-1]
            if len(inner) > 2 and inner[0].isdigit() and inner[1] == "{":
                return int(inner[0]) * self.bits(inner[1:])
            found, part, depth = [], [], 0
            for word in inner:
                depth += (word == "{") - (word == "}")
                if word == "," and depth == 0:
                    found += self.bits(part)
                    part = []
                else:
                    part.append(word)
            return found + self.bits(part)
        if "'" in words[0]:
            return constant(words[0])
        name = words[0].lstrip("\\")
        span = self.ranges.get(name)
        if len(words) > 1:
            high = int(words[2])
            low = int(words[4]) if words[3] == ":" else high
        elif span is None:
            return [(name, None)]
        else:
            high, low = span
        step = -1 if high >= low else 1
        return [(name, bit) for bit in range(high, low + step, step)]


def show(bit):
    name, index = bit
    if name == "'":
        return f"1'b{index}"
    text = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "
    return text if index is None else f"{text}[{index}]"


def register_bit(text):
    found = re.fullmatch(r"(.+?)\[(\d+)\]", text)
    return (found.group(1), int(found.group(2))) if found else (text, None)


# CONES
def cone(netlist, roots):
    """Assigns and logic cells behind the inputs of some register cells, the
    bits they pass, and the points where the cone starts: constants, inputs,
    registers and the outputs of clock gates and macros."""
    assigns, cells, starts, seen = set(), set(), set(), set()
    work = [bit for index in roots for pin, bits in netlist.cells[index]["pins"].items() if pin != "Q" for bit in bits]
    while work:
        bit = work.pop()
        if bit in seen or bit[0] == "'":
            continue
        seen.add(bit)
        source = netlist.drivers.get(bit)
        if source is None:
            if bit[0] not in netlist.inputs:
                stop(f"{netlist.path}: a cone reaches the undriven {show(bit)}")
            starts.add(bit)
        elif source[0] == "assign":
            assigns.add(source[1])
            lhs, kind, operands, _ = netlist.assigns[source[1]]
            if kind == "bits":
                work.append(operands[lhs.index(bit)])
            else:
                work += [word for word in operands if isinstance(word, tuple)]
        else:
            cell = netlist.cells[source[1]]
            if cell["type"].startswith("$") and not is_register(cell["type"]):
                cells.add(source[1])
                work += [b for pin, bits in cell["pins"].items() if pin not in outputs(cell["type"]) for b in bits]
            else:
                starts.add(bit)
    return assigns, cells, starts, seen


def start_map(patched, release, bit):
    """The release net of a point where a patched cone starts."""
    source = patched.drivers.get(bit)
    if source is None or is_register(patched.cells[source[1]]["type"]):
        return bit
    cell = patched.cells[source[1]]
    for pin in outputs(cell["type"]):
        if bit in cell["pins"].get(pin, []):
            position = cell["pins"][pin].index(bit)
            twins = [c for c in release.cells if c["name"] == cell["name"] and c["type"] == cell["type"]]
            if len(twins) != 1:
                stop(f"{release.path}: no single {cell['type']} {cell['name']} for the cone start {show(bit)}")
            return twins[0]["pins"][pin][position]
    stop(f"{patched.path}: cannot place the cone start {show(bit)}")


# MERGE
def merge(release, patched, touched, prefix):
    """The release stage with every register cell that holds a touched bit,
    and its cone, taken from the patched stage."""
    def registers(netlist):
        table = {}
        for index, cell in enumerate(netlist.cells):
            if is_register(cell["type"]):
                for bit in cell["pins"]["Q"]:
                    table[bit] = index
        return table
    released, patched_q = registers(release), registers(patched)
    missing = touched - set(patched_q)
    if missing:
        stop(f"{patched.path}: no register holds {' '.join(map(show, sorted(missing, key=str)[:6]))}")
    roots = sorted({patched_q[bit] for bit in touched})
    taken = {bit for index in roots for bit in patched.cells[index]["pins"]["Q"]}
    dropped = sorted({released[bit] for bit in taken if bit in released})
    lost = {bit for index in dropped for bit in release.cells[index]["pins"]["Q"]} - taken
    if lost:
        stop(f"{release.path}: replacing the touched registers would lose {' '.join(map(show, sorted(lost, key=str)[:6]))}")
    stray = set(patched_q) - set(released) - taken
    if stray:
        stop(f"{patched.path}: registers that are neither in the release nor touched: "
             f"{' '.join(map(show, sorted(stray, key=str)[:6]))}")

    assigns, cells, starts, seen = cone(patched, roots)
    names = {bit: bit for bit in taken}
    for bit in starts:
        names[bit] = start_map(patched, release, bit)
        if names[bit][0] not in release.ranges and names[bit] not in taken:
            stop(f"{release.path}: the cone start {show(names[bit])} has no net")
    inside = {bit for bit in seen if bit[0] != "'"} - starts
    for index in cells:
        for pin in outputs(patched.cells[index]["type"]):
            inside.update(patched.cells[index]["pins"].get(pin, []))
    inside -= taken
    for number, bit in enumerate(sorted(inside, key=str)):
        names[bit] = (f"{prefix}{number}", None)

    def rename(bit):
        if bit[0] == "'":
            return bit
        if bit not in names:
            stop(f"{patched.path}: {show(bit)} is read by a cone and belongs to none")
        return names[bit]

    def spec(bits):
        text = [show(rename(bit)) for bit in bits]
        return text[0] if len(text) == 1 else "{ " + ", ".join(text) + " }"

    # The nets of the touched registers take the patched declaration, so that
    # a word that the patch widens (cfg_wdata) keeps the name by which the
    # ladder knows its new bit.
    text, skip, replace = [], set(), {}
    for name in sorted({bit[0] for bit in taken}):
        span = patched.ranges[name]
        old = release.ranges.get(name, "none")
        if old == span:
            continue
        if old not in ("none", None) and span is not None and not (min(span) <= min(old) and max(old) <= max(span)):
            stop(f"{release.path}: the register net {name} would shrink")
        size = "" if span is None else f"[{span[0]}:{span[1]}] "
        declaration = f"  wire {size}{show((name, None))};"
        if name in release.declared:
            skip.update(release.declared[name][1:])
            replace[release.declared[name][0]] = declaration
        else:
            text.append(declaration)
    for bit in sorted(inside, key=str):
        text.append(f"  wire {show(names[bit])};")
    for index in sorted(assigns):
        lhs, kind, operands, _ = patched.assigns[index]
        if kind == "bits":
            for target, source in zip(lhs, operands):
                if target in seen:
                    text.append(f"  assign {show(rename(target))} = {show(rename(source))};")
        else:
            expression = "".join(word if isinstance(word, str) else show(rename(word)) for word in operands)
            text.append(f"  assign {show(rename(lhs[0]))} = {expression};")
    for index in sorted(cells) + roots:
        cell = patched.cells[index]
        pins = ",".join(f".{pin}({spec(bits)})" for pin, bits in cell["pins"].items())
        kind = "\\" + cell["type"] + " " if cell["type"].startswith("$") else cell["type"]
        text.append(f"  {kind} {cell['parameters']} \\{prefix}{cell['name'].lstrip(chr(92))}  ({pins});")

    drop = [release.cells[index]["lines"] for index in dropped]
    lines = []
    for number, line in enumerate(release.lines):
        if number in skip or any(first <= number <= last for first, last in drop):
            continue
        if number in replace:
            line = replace[number]
        if line.startswith("endmodule"):
            lines += text
        lines.append(line)
    held = {names[bit] for bit in taken}
    return "\n".join(lines), held, {"assigns": len(assigns), "cells": len(cells) + len(roots), "dropped": len(dropped)}


def aliases(path):
    """Register bits of the RTL by the names that a stage gives them, from
    the stage's assigns of RTL names."""
    netlist = Netlist(path)
    table = {}
    for lhs, kind, operands, _ in netlist.assigns:
        if kind == "bits":
            for target, source in zip(lhs, operands):
                if source[0] != "'":
                    table.setdefault(target, set()).add(source)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="stages folder of the release synthesis")
    parser.add_argument("--patched", required=True, help="stages folder of the patched synthesis")
    parser.add_argument("--cones", required=True, help="new and changed registers of the cone comparison")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed, new = set(), set()
    for line in open(args.cones).read().splitlines()[1:]:
        fields = line.split("\t")
        if fields[1] not in ("new", "changed"):
            stop(f"unknown status in {args.cones}: {line}")
        (new if fields[1] == "new" else changed).add(register_bit(fields[0]))

    # LADDER
    # Release lines everywhere, the patched lines for the new registers. A
    # register that the patched ladder adds must be one of the new ones.
    def ladder(folder):
        rows, stages = {}, []
        for line in open(os.path.join(folder, "ladder.txt")).read().splitlines():
            fields = line.split("\t")
            if line.startswith("stage\t"):
                stages.append(fields[2])
            elif len(fields) == 6 and not line.startswith("#"):
                rows[fields[0]] = line
        return rows, stages
    (released, stages), (patched_rows, patched_stages) = ladder(args.release), ladder(args.patched)
    if stages != patched_stages:
        stop("the two ladders have other stages")
    added = {register_bit(name) for name in set(patched_rows) - set(released)}
    if added != new:
        stop("the registers that the patched ladder adds and the new registers differ: "
             + " ".join(map(show, sorted(added ^ new, key=str))))
    for bit in changed:
        name = bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
        if released.get(name, "").split("\t")[1:3] != patched_rows.get(name, "-").split("\t")[1:3]:
            stop(f"the ladders keep the changed register {name} otherwise")

    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.release, args.out)

    # STAGES
    # The first stage names every RTL register net by an assign from the net
    # that the later stages keep, so a touched bit goes by either name. The
    # stages that still hold registers as words are left off the ladder, since
    # a widened word no longer fits the release's readers there.
    rtl = changed | new
    names = aliases(os.path.join(args.patched, stages[0]))
    kept = []
    for stage in stages:
        release = Netlist(os.path.join(args.release, stage))
        patched = Netlist(os.path.join(args.patched, stage))
        if any(is_register(cell["type"]) and len(cell["pins"]["Q"]) > 1 for cell in release.cells + patched.cells):
            os.remove(os.path.join(args.out, stage))
            print(f"hints: {stage}: left off the ladder, it holds registers as words")
            continue
        kept.append(stage)
        holders = {bit for index, cell in enumerate(patched.cells) if is_register(cell["type"]) for bit in cell["pins"]["Q"]}
        touched = set()
        for bit in rtl:
            found = {bit} & holders or names.get(bit, set()) & holders
            if len(found) != 1:
                stop(f"{patched.path}: {len(found)} register bits hold {show(bit)}")
            touched |= found
        text, held, counts = merge(release, patched, touched, "clip_hint$")
        path = os.path.join(args.out, stage)
        open(path, "w").write(text)
        merged = Netlist(path)
        for bit in held:
            owner = [c for c in merged.cells if is_register(c["type"]) and bit in c["pins"]["Q"]]
            if len(owner) != 1:
                stop(f"{path}: {len(owner)} registers drive {show(bit)}")
        print(f"hints: {stage}: {counts['assigns']} assigns and {counts['cells']} cells of the patched cones, "
              f"{counts['dropped']} release register cells replaced, {len(merged.cells)} cells")
        sys.stdout.flush()
    if not kept:
        stop("no stage holds its registers bit by bit")
    text = [line for line in open(os.path.join(args.release, "ladder.txt")).read().rstrip("\n").split("\n")
            if not line.startswith("stage\t") or line.split("\t")[2] in kept]
    text += [patched_rows[name] for name in sorted(set(patched_rows) - set(released))]
    open(os.path.join(args.out, "ladder.txt"), "w").write("\n".join(text) + "\n")
    print(f"hints: {len(new)} new and {len(changed)} changed registers in {len(kept)} of {len(stages)} stages, "
          f"ladder of {len(released) + len(added)} bits")


main()
