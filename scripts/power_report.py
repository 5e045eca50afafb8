#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import time

import netlist as reader

CORNERS = ("SS", "TT", "FF")
CLASSES = (
    ("clock", "clock tree and gates"),
    ("hold", "hold buffers"),
    ("flop", "flops"),
    ("logic", "other logic"),
    ("macro", "macros (estimate)"),
    ("physical", "fill and tap"),
)
FLAVOURS = (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL"), ("macro", None))
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
ORIGINS = {"user": "from the file", "clock": "from the clocks", "unknown": "unknown"}
FIGURES = ("leakage", "internal", "switching", "total")
# Relative difference allowed between the sum over instances and the timer's
# design total. The two were seen to differ by 0.018% in leakage at TT on the
# leakage ECO's layout, and by less on the release's.
SUM_TOLERANCE = 1e-3


class Failure(Exception):
    pass


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def listed(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def names(items, limit=3):
    items = sorted(items)
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return ", ".join(items[:limit]) + more


# INPUTS
def check_inputs(args):
    if not os.path.isfile(args.layout):
        raise Failure(f"no layout DEF {args.layout}")
    if not os.path.isdir(args.spef_dir):
        raise Failure(f"no parasitics folder {args.spef_dir}")
    missing = [corner for corner in CORNERS if not os.path.isfile(os.path.join(args.spef_dir, f"{corner}.spef"))]
    if missing:
        raise Failure(f"no {', '.join(f'{corner}.spef' for corner in missing)} in {args.spef_dir}")
    if not os.path.isfile(args.activity):
        raise Failure(f"no activity file {args.activity}")
    for path in [args.sdc, args.script] + args.lef + [lib for corner in CORNERS for lib in args.libs(corner)]:
        if not os.path.isfile(path):
            raise Failure(f"no input {path}")


# SESSIONS
# One timer session for each corner, side by side, each under its own time
# limit. A table left from an earlier run is removed first.
def last_error(log):
    try:
        with open(log, errors="replace") as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return "no log"
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
    return (errors or lines or ["empty log"])[-1][:200]


def run_sessions(args):
    os.makedirs(args.out, exist_ok=True)
    running = {}
    for corner in CORNERS:
        table = os.path.join(args.out, f"{corner}.tsv")
        log = os.path.join(args.out, f"{corner}.log")
        if os.path.exists(table):
            os.remove(table)
        env = dict(os.environ, POWER_CORNER=corner, POWER_LIBS=" ".join(args.libs(corner)),
                   POWER_LEFS=" ".join(args.lef), POWER_DEF=args.layout, POWER_SDC=args.sdc,
                   POWER_SPEF=os.path.join(args.spef_dir, f"{corner}.spef"), POWER_ACTIVITY=args.activity,
                   POWER_TABLE=table)
        command = ["timeout", "--kill-after=60", str(args.timeout), "openroad", "-no_init", "-no_splash",
                   "-threads", str(args.threads), "-exit", args.script]
        handle = open(log, "w")
        process = subprocess.Popen(command, env=env, stdin=subprocess.DEVNULL, stdout=handle, stderr=subprocess.STDOUT)
        running[corner] = (process, handle, log, table, time.monotonic())

    tables = {}
    seconds = {}
    faults = {}
    while len(seconds) < len(running):
        for corner, (process, handle, log, table, start) in running.items():
            if corner not in seconds and process.poll() is not None:
                seconds[corner] = time.monotonic() - start
        time.sleep(1)
    for corner, (process, handle, log, table, start) in running.items():
        status = process.returncode
        handle.close()
        if status in (124, 137):
            fault = f"timed out after {args.timeout} s"
        elif status != 0:
            fault = f"ended with {status} ({last_error(log)})"
        elif not os.path.isfile(table):
            fault = "wrote no table"
        else:
            tables[corner] = table
            continue
        faults.setdefault(fault, []).append(corner)
    if faults:
        logs = os.path.join(args.out, "*.log")
        raise Failure("; ".join(f"the {listed(corners)} session{'s' if len(corners) > 1 else ''} {fault}"
                                for fault, corners in faults.items()) + f", see {logs}")
    return tables, seconds


# SESSION TABLES
def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise Failure(f"{where}: {text} is no finite number")
    return value


def count(text, where):
    if not text.isdigit():
        raise Failure(f"{where}: '{text}' is no count")
    return int(text)


def read_table(path):
    session = {"instances": [], "origins": {}}
    fields_of = {"corner": 2, "entries": 2, "origin": 3, "unknown": 4, "inputs": 2, "clock": 4, "inst": 11,
                 "design": 5, "end": 2}
    with open(path, errors="replace") as handle:
        for number_of_line, line in enumerate(handle, 1):
            where = f"{path} line {number_of_line}"
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in fields_of or len(fields) != fields_of[fields[0]]:
                raise Failure(f"{where}: cannot parse '{line.strip()[:80]}'")
            if "end" in session:
                raise Failure(f"{where}: line after the end")
            key = fields[0]
            if key == "corner":
                session["corner"] = fields[1]
            elif key == "entries":
                session["entries"] = count(fields[1], where)
            elif key == "origin":
                session["origins"][fields[1]] = count(fields[2], where)
            elif key == "unknown":
                session["unknown"] = [count(field, where) for field in fields[1:]]
            elif key == "inputs":
                session["inputs"] = count(fields[1], where)
            elif key == "clock":
                session["clock"] = [count(field, where) for field in fields[1:]]
            elif key == "inst":
                name, master, lef_class, liberty, register, clock = fields[1:7]
                if {liberty, register, clock} - {"0", "1"}:
                    raise Failure(f"{where}: cannot parse flags '{liberty} {register} {clock}'")
                powers = [number(field, where) for field in fields[7:]]
                session["instances"].append({
                    "name": name, "master": master, "lef_class": lef_class, "liberty": liberty == "1",
                    "register": register == "1", "clock": clock == "1",
                    "internal": powers[0], "switching": powers[1], "leakage": powers[2], "total": powers[3]})
            elif key == "design":
                powers = [number(field, where) for field in fields[1:]]
                session["design"] = dict(zip(("internal", "switching", "leakage", "total"), powers))
            elif key == "end":
                session["end"] = count(fields[1], where)
    for key in ("corner", "entries", "unknown", "inputs", "clock", "design", "end"):
        if key not in session:
            raise Failure(f"{path}: no '{key}' line")
    if session["end"] != len(session["instances"]):
        raise Failure(f"{path}: {len(session['instances'])} instance lines where the session counted {session['end']}")
    return session


# CLASSES
def physical(inst):
    return inst["lef_class"].startswith(PHYSICAL_CLASSES) or bool(reader.PHYSICAL.match(inst["master"]))


def classify(inst, macros, hold_prefix):
    if inst["master"] in macros:
        return "macro"
    if physical(inst):
        return "physical"
    if inst["clock"] or inst["master"].startswith("ICGx"):
        return "clock"
    if inst["name"].startswith(hold_prefix):
        return "hold"
    if inst["register"]:
        return "flop"
    return "logic"


def flavour(inst, macros):
    if inst["master"] in macros:
        return "macro"
    match = FLAVOUR.search(inst["master"])
    if not match:
        return None
    return next(name for name, suffix in FLAVOURS if suffix == match.group(1))


def blank():
    return {"cells": 0, **{figure: 0.0 for figure in FIGURES}}


def add(into, item):
    for key in into:
        into[key] += item[key] if key != "cells" else 1


def merge(into, item):
    for key in into:
        into[key] += item[key]


def summarize(corner, session, macros, hold_prefix):
    if session["corner"] != corner:
        raise Failure(f"the {corner} table is marked {session['corner']}")
    entries = session["entries"]
    origins = session["origins"]
    annotated = origins.get("user", 0)
    if annotated == 0:
        raise Failure(f"the activity file annotates no pin at {corner} ({plural(entries, 'entry')} read)")

    unlinked = [inst["name"] for inst in session["instances"] if not inst["liberty"] and not physical(inst)]
    if unlinked:
        raise Failure(f"{plural(len(unlinked), 'instance')} without a Liberty cell at {corner}: {names(unlinked)}")
    unflavoured = {inst["master"] for inst in session["instances"] if flavour(inst, macros) is None}
    if unflavoured:
        raise Failure(f"{plural(len(unflavoured), 'master')} of no known threshold flavour: {names(unflavoured)}")

    table = {name: {flavour_name: blank() for flavour_name, _ in FLAVOURS} for name, _ in CLASSES}
    overlap = 0
    for inst in session["instances"]:
        kind = classify(inst, macros, hold_prefix)
        if kind == "clock" and inst["name"].startswith(hold_prefix):
            overlap += 1
        add(table[kind][flavour(inst, macros)], inst)

    by_class = {name: blank() for name, _ in CLASSES}
    by_flavour = {name: blank() for name, _ in FLAVOURS}
    total = blank()
    for kind, row in table.items():
        for flavour_name, cell in row.items():
            merge(by_class[kind], cell)
            merge(by_flavour[flavour_name], cell)
            merge(total, cell)
    without_macros = {key: total[key] - by_class["macro"][key] for key in total}

    for figure in FIGURES:
        design = session["design"][figure]
        if abs(total[figure] - design) > SUM_TOLERANCE * max(abs(design), 1e-9):
            raise Failure(f"{figure} power at {corner} adds up to {total[figure]:.6g} W over the instances, "
                          f"but the timer's design total is {design:.6g} W")
    sinks, drivers, fanin = session["clock"]
    return {
        "activity": {"entries": entries, "pins": sum(origins.values()), "origins": origins,
                     "unknown": dict(zip(("macro_outputs", "on_macro_nets", "other"), session["unknown"])),
                     "annotated_inputs": session["inputs"]},
        "clock_query": {"sinks": sinks, "sink_drivers": drivers, "fanin_cells": fanin,
                        "clock_class_cells": by_class["clock"]["cells"], "hold_named_on_clock": overlap},
        "table": table, "by_class": by_class, "by_flavour": by_flavour,
        "total": total, "total_without_macros": without_macros,
    }


# REPORT
def milliwatts(value, digits=3):
    return f"{value * 1e3:.{digits}f}"


def power_rows(lines, rows):
    lines.append(f"{'':<24} {'cells':>8} {'leakage':>9} {'internal':>9} {'switching':>9} {'total':>9}")
    for title, item in rows:
        lines.append(f"{title:<24} {item['cells']:>8,} {milliwatts(item['leakage'], 4):>9} "
                     f"{milliwatts(item['internal']):>9} {milliwatts(item['switching']):>9} {milliwatts(item['total']):>9}")


def grid(lines, table, value):
    lines.append(f"{'':<24}" + "".join(f" {name:>9}" for name, _ in FLAVOURS) + f" {'all':>9}")
    for kind, title in CLASSES:
        row = table[kind]
        cells = [value(row[name]) for name, _ in FLAVOURS]
        lines.append(f"{title:<24}" + "".join(f" {cell:>9}" for cell in cells)
                     + f" {value({key: sum(row[name][key] for name, _ in FLAVOURS) for key in row['RVT']}):>9}")


def report(args, results, seconds, macros):
    note = (f"Macro figures come from the typical-only Liberty views of {' and '.join(sorted(macros))} at every "
            f"corner, so they are estimates. Sign-off prices the macros with its own model, so its totals "
            f"differ from these.")
    lines = [f"POWER OF {args.layout}",
             f"Parasitics from {args.spef_dir}, workload activity from {args.activity}.",
             note, ""]

    first = results[CORNERS[0]]
    lines.append("CELLS BY CLASS AND FLAVOUR (the same at every corner)")
    grid(lines, first["table"], lambda item: f"{item['cells']:,}")
    query = first["clock_query"]
    lines.append(f"The clock class holds the {query['clock_class_cells']:,} cells found in the fan-in of the "
                 f"{query['sink_drivers']:,} drivers of {query['sinks']:,} register and macro clock pins.")
    unknown = first["activity"]["unknown"]
    if unknown["macro_outputs"]:
        lines.append(f"The {unknown['macro_outputs']:,} macro outputs carry no activity, and neither do the "
                     f"{unknown['on_macro_nets']:,} pins on the nets they drive. The kit's macro views time the "
                     f"outputs from the clock, and the timer then keeps no activity on them, whatever the file "
                     f"sets, so the switching of those nets is left out.")
    if unknown["other"]:
        lines.append(f"{unknown['other']:,} other pins carry no activity.")
    lines.append("")

    for corner in CORNERS:
        result = results[corner]
        activity = result["activity"]
        lines.append(f"{corner} CORNER (mW)")
        sources = ", ".join(f"{pins:,} {ORIGINS.get(origin, origin)}" for origin, pins in
                            sorted(activity["origins"].items(), key=lambda item: -item[1]))
        lines.append(f"Activity of {activity['pins']:,} pins: {sources}. Session {seconds[corner]:.0f} s.")
        power_rows(lines, [(title, result["by_class"][kind]) for kind, title in CLASSES]
                   + [("all cells", result["total"]), ("without macros", result["total_without_macros"])])
        lines.append("")
        power_rows(lines, [(name if name != "macro" else "macros (estimate)", result["by_flavour"][name])
                           for name, _ in FLAVOURS])
        lines.append("")
        lines.append("leakage by class and flavour")
        grid(lines, result["table"], lambda item: milliwatts(item["leakage"], 4))
        lines.append("")

    lines.append("SUMMARY (mW)")
    lines.append(f"{'':<24}" + "".join(f" {corner:>9}" for corner in CORNERS))
    for title, key, figure, digits in (("leakage, all cells", "total", "leakage", 4),
                                       ("leakage, without macros", "total_without_macros", "leakage", 4),
                                       ("total, all cells", "total", "total", 3),
                                       ("total, without macros", "total_without_macros", "total", 3)):
        lines.append(f"{title:<24}" + "".join(f" {milliwatts(results[corner][key][figure], digits):>9}"
                                              for corner in CORNERS))
    return "\n".join(lines), note


def to_milliwatts(item):
    return {key: (value if key == "cells" else round(value * 1e3, 6)) for key, value in item.items()}


def write_json(path, args, results, seconds, note):
    corners = {}
    for corner in CORNERS:
        result = results[corner]
        corners[corner] = {
            "session_s": round(seconds[corner], 1),
            "activity": result["activity"],
            "clock_query": result["clock_query"],
            "by_class": {kind: to_milliwatts(item) for kind, item in result["by_class"].items()},
            "by_flavour": {name: to_milliwatts(item) for name, item in result["by_flavour"].items()},
            "by_class_and_flavour": {kind: {name: to_milliwatts(item) for name, item in row.items()}
                                     for kind, row in result["table"].items()},
            "total": to_milliwatts(result["total"]),
            "total_without_macros": to_milliwatts(result["total_without_macros"]),
        }
    figures = {"layout": args.layout, "parasitics": args.spef_dir, "activity": args.activity, "unit": "mW",
               "macro_note": note, "classes": dict(CLASSES), "corners": corners}
    with open(path, "w") as handle:
        json.dump(figures, handle, indent=1)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--libs-{corner.lower()}", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--script", default="scripts/power_report.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--hold-prefix", default="hold")
    args = parser.parse_args()
    args.libs = lambda corner: getattr(args, f"libs_{corner.lower()}")
    macros = set(args.macros)

    try:
        check_inputs(args)
        tables, seconds = run_sessions(args)
        missing = [corner for corner in CORNERS if corner not in tables]
        if missing:
            raise Failure(f"no results for {', '.join(missing)}")
        results = {corner: summarize(corner, read_table(tables[corner]), macros, args.hold_prefix)
                   for corner in CORNERS}
        counts = {corner: {kind: {name: item["cells"] for name, item in row.items()}
                           for kind, row in results[corner]["table"].items()} for corner in CORNERS}
        if any(counts[corner] != counts[CORNERS[0]] for corner in CORNERS):
            raise Failure("the corners disagree on the cells of a class")
        text, note = report(args, results, seconds, macros)
        with open(os.path.join(args.out, "power.txt"), "w") as handle:
            handle.write(text + "\n")
        write_json(os.path.join(args.out, "power.json"), args, results, seconds, note)
    except Failure as failure:
        print(f"CHECK power-report FAIL: {failure}")
        sys.exit(1)
    print(text)
    print()
    total = {corner: results[corner]["total"]["total"] * 1e3 for corner in CORNERS}
    print("CHECK power-report PASS: " + ", ".join(f"{corner} {total[corner]:.1f} mW" for corner in CORNERS)
          + f" in all, figures in {os.path.join(args.out, 'power.json')}")


if __name__ == "__main__":
    main()
