#!/usr/bin/env python3
"""Complete a timing view that the open timer's write_timing_model wrote.

The raw model lacks what the view session measured beside it
(scripts/handoff_view.tcl): the supply pins and their voltages, the block's
leakage, each clock's least period (minimum_period) and minimum pulse width,
and the earliest clock-to-output of every output, and its setup and hold
constraints at the inputs leave out the timing derates. This adds the first
and puts the derated constraints in place of the nominal ones, every one of
which the session must have measured; it changes nothing else but the
closing semicolon of the area line.
Stops on anything in the raw model or the figures that it cannot place.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"handoff_view: {message}")


def read_figures(path):
    periods, early, checks, leakage = {}, {}, {}, None
    pulses = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("pulse"):
                read_pulse(pulses, fields)
            elif fields[0] == "period":
                periods[fields[1]] = float(fields[2])
            elif fields[0] == "leakage":
                leakage = float(fields[1])
            elif fields[0] == "check":
                if len(fields) != 9 or fields[5] == "NONE":
                    fail(f"{path}: a check line without its derated figure and bound: {line.strip()}")
                pin, clock, kind, edge, derated = fields[1:6]
                bound = None if fields[8] == "-" else float(fields[8])
                checks.setdefault((pin, clock, kind), {})[edge] = (float(derated), bound)
            elif fields[0] == "early":
                pin, clock, edge, load, value = fields[1:6]
                early.setdefault((pin, clock), {}).setdefault(edge, []).append((float(load), float(value)))
    if leakage is None:
        fail(f"{path} has no leakage line")
    if not periods:
        fail(f"{path} has no period line")
    if not early:
        fail(f"{path} has no early line")
    if not checks:
        fail(f"{path} has no check line")
    for clock in periods:
        for side in ("high", "low"):
            if (side, "need") not in pulses.get(clock, {}):
                fail(f"{path} has no {side} pulse width for {clock}")
    return periods, early, checks, leakage, pulses


def read_pulse(pulses, fields):
    kind, clock = fields[0], fields[1]
    found = pulses.setdefault(clock, {"sinks": [], "without": []})
    if kind == "pulse":
        side, need, pin, master, group, slew, shrink = fields[2:9]
        found[(side, "need")] = {"need": float(need), "pin": pin, "master": master, "group": float(group),
                                 "slew": float(slew), "shrink": float(shrink), "when": fields[9] if len(fields) > 9 else ""}
    elif kind == "pulse_group":
        found[(fields[2], "group")] = (float(fields[3]), fields[4])
    elif kind == "pulse_shrink":
        found[(fields[2], "shrink")] = (float(fields[3]), fields[4])
    elif kind == "pulse_sinks":
        found["sinks"].append((fields[2], int(fields[3])))
    elif kind == "pulse_without":
        found["without"].append((fields[2], int(fields[3])))
    else:
        fail(f"unknown figure line {kind}")


def wrapped(words, indent, width=96):
    lines, line = [], indent
    for word in words:
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    lines.append(line.rstrip())
    return "\n".join(lines)


def pulse_width(clock, found):
    """Comment and attributes of a clock pin's minimum pulse width."""
    indent = " " * 9
    count = sum(number for _, number in found["sinks"])
    text = (f"\n      /* Minimum pulse width: the largest over the {count} pins of {clock} that have a pulse-width"
            f"\n{indent}group in the kit's libraries, each the pin's largest group at its clock slew plus"
            f"\n{indent}the pulse's shrink from this pin to it (late opening edge against early closing"
            f"\n{indent}edge, with the derates and no reconvergence credit).")
    for side in ("high", "low"):
        sink = found[(side, "need")]
        when = sink["when"] or "no condition"
        text += (f"\n{indent}{side}: {sink['need']:.3f} ps = {sink['group']:.3f} ps group of "
                 f"{sink['master']} (when {when}, slew {sink['slew']:.1f} ps)"
                 f"\n{indent}  + {sink['shrink']:.3f} ps shrink, at {sink['pin']}")
    for side in ("high", "low"):
        group, master = found[(side, "group")]
        shrink, pin = found[(side, "shrink")]
        text += (f"\n{indent}largest {side} group {group:.3f} ps ({master}), "
                 f"largest {side} shrink {shrink:.3f} ps ({pin})")
    masters = [f"{master} {number}," for master, number in sorted(found["sinks"], key=lambda item: -item[1])]
    masters[-1] = masters[-1].rstrip(",")
    text += "\n" + wrapped(["pins:"] + masters, indent)
    if found["without"]:
        without = ", ".join(f"{master} {number}" for master, number in sorted(found["without"]))
        text += f"\n{indent}clock pins without a pulse-width group: {without}"
    text += " */"
    if "*/" in text[:-3]:
        fail(f"the pulse-width comment of {clock} would end early")
    for side in ("high", "low"):
        text += f"\n      min_pulse_width_{side} : {found[(side, 'need')]['need']:.5f};"
    return text


def pin_spans(cell_text):
    """(name, start, end) of every pin group in the cell, end at its closing brace."""
    spans = []
    for found in re.finditer(r'\n    pin\("([^"]+)"\) \{', cell_text):
        close = cell_text.find("\n    }", found.end())
        if close < 0:
            fail(f"pin {found.group(1)} has no closing brace")
        spans.append((found.group(1), found.start(), close))
    return spans


def timing_groups(pin_text):
    """Text of each timing group of a pin, as written at six spaces."""
    groups = []
    for found in re.finditer(r"\n      timing\(\) \{", pin_text):
        close = pin_text.find("\n      }", found.end())
        if close < 0:
            fail("a timing group has no closing brace")
        groups.append(pin_text[found.start():close + len("\n      }")])
    return groups


def table(kind, template, loads, values):
    index = ",  ".join(f"{load:.5f}" for load in loads)
    numbers = ",".join(f"{value:.5f}" for value in values)
    return (f"\n        {kind}({template}) {{\n          index_1(\"{index}\");\n"
            f"          values(\"{numbers}\");\n        }}")


def early_group(late, clock, edges):
    """An arc like the late one, with the earliest delays and the late transitions."""
    found = re.search(r"cell_rise\((\w+)\)", late)
    if not found:
        fail(f"the late arc from {clock} has no cell_rise table")
    template = found.group(1)
    text = (f"\n      timing() {{\n        /* earliest clock-to-output, measured in the view session */"
            f"\n        related_pin : \"{clock}\";\n        timing_type : rising_edge;")
    for edge in ("rise", "fall"):
        points = sorted(edges.get(edge, []))
        if not points:
            fail(f"no early {edge} figures from {clock}")
        text += table(f"cell_{edge}", template, [p[0] for p in points], [p[1] for p in points])
        transition = re.search(rf"\n        {edge}_transition\(\w+\) \{{.*?\n        \}}", late, re.S)
        if not transition:
            fail(f"the late arc from {clock} has no {edge}_transition table")
        text += transition.group(0)
    return text + "\n      }"


def derated_check(group, values):
    """The group with its scalar rise and fall constraints replaced by the derated ones."""
    for edge, (value, _) in values.items():
        pattern = re.compile(rf'({edge}_constraint\(scalar\) \{{\s+values\(")[^"]+("\))')
        group, count = pattern.subn(rf"\g<1>{value:.5f}\g<2>", group)
        if count != 1:
            fail(f"a check arc has {count} scalar {edge}_constraint tables")
    bounds = {bound for _, bound in values.values()}
    if len(bounds) != 1:
        fail("the rise and fall constraints of a check arc are measured against different bounds")
    bound = bounds.pop()
    if bound is None:
        comment = "with the constraints' timing derates, as sign-off times"
    else:
        comment = f"with the constraints' timing derates, against their {bound:g} ps max-delay bound, as sign-off times"
    return group.replace("timing() {", f"timing() {{\n        /* {comment} */", 1)


def minimum_period(clock, period):
    return (f"\n      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : minimum_period;"
            f"\n        rise_constraint(scalar) {{\n          values(\"{period:.3f}\");\n        }}"
            f"\n        fall_constraint(scalar) {{\n          values(\"{period:.3f}\");\n        }}\n      }}")


def complete(text, top, periods, early, checks, leakage, pulses):
    voltage = re.search(r"\n\s*nom_voltage\s*:\s*([\d.]+)\s*;", text)
    if not voltage:
        fail("the raw model has no nom_voltage")
    if not re.search(r"\n\s*leakage_power_unit\s*:\s*1pW\s*;", text):
        fail("the raw model's leakage unit is not 1pW")
    # The model's area line has no closing semicolon, which strict readers refuse.
    text, count = re.subn(r"(\n    area : [\d.]+) *\n", r"\1;\n", text, count=1)
    if count != 1 and not re.search(r"\n    area : [\d.]+;", text):
        fail("the raw model has no area line")
    voltage = re.search(r"\n\s*nom_voltage\s*:\s*([\d.]+)\s*;", text)
    at = voltage.end()
    text = (text[:at] + f'\n\n  voltage_map("VDD", {float(voltage.group(1)):.2f});'
            f'\n  voltage_map("VSS", 0.00);' + text[at:])

    opening = re.search(rf'\n  cell \("?{re.escape(top)}"?\) \{{\n', text)
    if not opening:
        fail(f"the raw model has no cell {top}")
    head = opening.end()
    macro = re.compile(r"    is_macro_cell : true;\n").search(text, head)
    if not macro:
        fail("the raw cell is not marked as a macro")
    supply = (f"    cell_leakage_power : {leakage * 1e12:.1f};\n"
              '    pg_pin("VDD") {\n      pg_type : primary_power;\n      voltage_name : "VDD";\n    }\n'
              '    pg_pin("VSS") {\n      pg_type : primary_ground;\n      voltage_name : "VSS";\n    }\n')
    text = text[:macro.end()] + supply + text[macro.end():]

    cell_start = opening.start()
    spans = pin_spans(text[cell_start:])
    names = {name for name, _, _ in spans}
    for name in list(periods) + [pin for pin, _ in early]:
        if name not in names:
            fail(f"the raw cell has no pin {name}")
    # Insert from the end, so that earlier offsets hold.
    placed_periods, placed_early, placed_checks, placed_pulses = set(), set(), set(), set()
    derated_count = bounded_count = 0
    for name, start, end in reversed(spans):
        start, end = cell_start + start, cell_start + end
        pin_text = text[start:end]
        for group in timing_groups(pin_text):
            clock = re.search(r'related_pin : "([^"]+)";', group)
            kind = re.search(r"timing_type : (\w+);", group)
            if not clock or not kind:
                continue
            if (name, clock.group(1), kind.group(1)) not in checks:
                if re.match(r"(setup|hold|recovery|removal)_", kind.group(1)):
                    fail(f"{name}: the {kind.group(1)} arc from {clock.group(1)} has no measured figure "
                         "and would stay nominal")
                continue
            values = checks[(name, clock.group(1), kind.group(1))]
            placed_checks.add((name, clock.group(1), kind.group(1)))
            pin_text = pin_text.replace(group, derated_check(group, values), 1)
            derated_count += len(values)
            bounded_count += sum(1 for _, bound in values.values() if bound is not None)
        if name in periods:
            if "min_pulse_width" in pin_text:
                fail(f"{name} already has a minimum pulse width")
            clock_line = re.search(r"\n      clock : true;", pin_text)
            if not clock_line:
                fail(f"the clock pin {name} is not marked as a clock")
            pin_text = pin_text[:clock_line.end()] + pulse_width(name, pulses[name]) + pin_text[clock_line.end():]
            placed_pulses.add(name)
        text = text[:start] + pin_text + text[end:]
        end = start + len(pin_text)
        addition = ""
        if name in periods:
            if "timing_type : minimum_period" in pin_text:
                fail(f"{name} already has a minimum_period")
            addition += minimum_period(name, periods[name])
            placed_periods.add(name)
        for group in timing_groups(pin_text):
            clock = re.search(r'related_pin : "([^"]+)";', group)
            if clock and "timing_type : rising_edge;" in group and (name, clock.group(1)) in early:
                addition += early_group(group, clock.group(1), early[(name, clock.group(1))])
                placed_early.add((name, clock.group(1)))
        text = text[:end] + addition + text[end:]
    if placed_periods != set(periods) or placed_pulses != set(periods):
        fail(f"no clock pin for {sorted(set(periods) - (placed_periods & placed_pulses))}")
    if placed_checks != set(checks):
        missing = sorted(f"{pin} {kind} from {clock}" for pin, clock, kind in set(checks) - placed_checks)
        fail(f"no check arc for the figures of {', '.join(missing[:5])}")
    if placed_early != set(early):
        missing = sorted(f"{pin} from {clock}" for pin, clock in set(early) - placed_early)
        fail(f"no late arc to pair with the early figures of {', '.join(missing[:5])}")
    return text, len(placed_early), derated_count, bounded_count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--raw", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    periods, early, checks, leakage, pulses = read_figures(args.figures)
    with open(args.raw) as handle:
        text = handle.read()
    text, arcs, derated, bounded = complete(text, args.top, periods, early, checks, leakage, pulses)
    with open(args.out, "w") as handle:
        handle.write(f"/* {args.out.rsplit('/', 1)[-1]}: written by write_timing_model and completed by "
                     f"scripts/handoff_view.py */\n" + text)
    print(f"{args.out}: leakage {leakage * 1e3:.4f} mW, least period "
          + ", ".join(f"{clock} {value:.2f} ps" for clock, value in sorted(periods.items()))
          + ", minimum pulse width "
          + ", ".join(f"{clock} {pulses[clock][('high', 'need')]['need']:.2f}/"
                      f"{pulses[clock][('low', 'need')]['need']:.2f} ps" for clock in sorted(periods))
          + f", {arcs} early clock-to-output arcs, {derated} input constraints with the derates"
          + f" ({bounded} against a max-delay bound)")


if __name__ == "__main__":
    main()
