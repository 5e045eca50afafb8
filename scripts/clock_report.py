#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Registers on port paths must stand within this share of the period of the
# mean arrival (sign-off's window for ASAP7), because the port budgets count
# from the mean.
PORT_WINDOW = 0.05
CLOCKS = ("clk", "pclk")


def read_session(path):
    session = {"clocks": {}, "gates": None, "sinks": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                session["clocks"][fields[1]] = float(fields[2])
            elif fields[0] == "gates":
                session["gates"] = int(fields[1])
            elif fields[0] == "sink":
                kind, pin, clock, early, late = fields[1:6]
                flags = set(fields[6].split(",")) if len(fields) > 6 and fields[6] else set()
                arrival = None if clock == "-" else (float(early) + float(late)) / 2
                session["sinks"].append({"kind": kind, "pin": pin, "clock": clock, "arrival": arrival, "flags": flags})
    return session


def names(items, limit=4):
    items = sorted(items)
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return ", ".join(items[:limit]) + more


def report(sessions):
    faults = []
    rows = []
    windows = []
    shares = {}
    for (mode, corner), path in sessions.items():
        label = f"{mode} {corner.upper()}"
        try:
            session = read_session(path)
        except (OSError, ValueError, IndexError) as error:
            faults.append(f"{label}: no sink table ({error})")
            continue
        sinks = session["sinks"]
        unclocked = [sink["pin"] for sink in sinks if sink["arrival"] is None]
        if unclocked:
            faults.append(f"{label}: {len(unclocked)} clock pin{'' if len(unclocked) == 1 else 's'} without a clock arrival: {names(unclocked)}")
        registers = [sink for sink in sinks if sink["kind"] == "register"]
        if not registers or session["gates"] is None:
            faults.append(f"{label}: no register or clock gate section")
            continue
        gated = sum(1 for sink in registers if "gated" in sink["flags"])
        shares[label] = (session["gates"], gated, len(registers))

        for clock in CLOCKS:
            if clock not in session["clocks"]:
                faults.append(f"{label}: no clock {clock}")
                continue
            for kind, title in (("register", "registers"), ("macro", "macros")):
                times = [sink["arrival"] for sink in sinks if sink["kind"] == kind and sink["clock"] == clock]
                if not times:
                    if kind == "register":
                        faults.append(f"{label}: {clock} reaches no register")
                    continue
                rows.append((mode, corner.upper(), clock, title, len(times), min(times), sum(times) / len(times),
                             max(times), max(times) - min(times)))

            clocked = [sink for sink in registers if sink["clock"] == clock]
            if not clocked:
                continue
            mean = sum(sink["arrival"] for sink in clocked) / len(clocked)
            on_ports = [sink for sink in clocked if "port" in sink["flags"]]
            if not on_ports:
                continue
            furthest = max(on_ports, key=lambda sink: abs(sink["arrival"] - mean))
            gap = abs(furthest["arrival"] - mean)
            window = PORT_WINDOW * session["clocks"][clock]
            windows.append((mode, corner.upper(), clock, len(on_ports), mean, gap, window))
            if gap > window:
                faults.append(f"{label}: {furthest['pin']} on a port path is {gap:.1f} ps from the mean arrival "
                              f"of {clock}, beyond the {window:.1f} ps window")

    print("INSERTION DELAY AND SKEW")
    print("Rising edge, midway between the early and late arrival, in ps.")
    print(f"{'mode':<6} {'corner':<6} {'clock':<5} {'sinks':<9} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>7}")
    for mode, corner, clock, title, count, low, mean, high, skew in rows:
        print(f"{mode:<6} {corner:<6} {clock:<5} {title:<9} {count:>6} {low:8.1f} {mean:8.1f} {high:8.1f} {skew:7.1f}")
    print()
    print("REGISTERS ON PORT PATHS")
    print(f"{'mode':<6} {'corner':<6} {'clock':<5} {'registers':>9} {'mean':>8} {'furthest':>9} {'window':>7}")
    for mode, corner, clock, count, mean, gap, window in windows:
        print(f"{mode:<6} {corner:<6} {clock:<5} {count:>9} {mean:8.1f} {gap:9.1f} {window:7.1f}")
    print()
    print("CLOCK GATES")
    for label, (gates, gated, total) in shares.items():
        print(f"{label}: {gates} ICG cells, {gated} of {total} registers behind a gate ({100 * gated / total:.1f}%)")
    if len({value for value in shares.values()}) > 1:
        faults.append("the sessions disagree on the registers behind a gate")
    for kind in ("registers", "macros"):
        if not any(row[3] == kind for row in rows):
            faults.append(f"no {kind} section")
    if len(windows) == 0:
        faults.append("no register on a port path")
    return faults, rows, shares


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    summary = commands.add_parser("report")
    summary.add_argument("--session", action="append", required=True, metavar="MODE:CORNER=SINKS")
    tie = commands.add_parser("tie-clock")
    tie.add_argument("--netlist", required=True)
    tie.add_argument("--instance", required=True)
    tie.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "tie-clock":
        tie_clock(args)
        return
    sessions = {}
    for item in args.session:
        key, path = item.split("=", 1)
        sessions[tuple(key.split(":"))] = path
    faults, rows, shares = report(sessions)
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"CHECK clock-report FAIL: {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        sys.exit(1)
    skews = [row[8] for row in rows if row[2] == "clk" and row[3] == "registers"]
    gates, gated, total = next(iter(shares.values()))
    print(f"CHECK clock-report PASS: every register and macro clock pin clocked in {len(sessions)} sessions, "
          f"clk skew at registers {min(skews):.1f} to {max(skews):.1f} ps, "
          f"{100 * gated / total:.1f}% of registers behind a gate")


# A NETLIST WITH ONE REGISTER UNCLOCKED
def tie_clock(args):
    with open(args.netlist) as handle:
        text = handle.read()
    escaped = "\\" + args.instance if not args.instance.startswith("\\") else args.instance
    at = text.find(escaped + " ")
    if at < 0:
        sys.exit(f"{args.netlist} has no instance {args.instance}")
    end = text.index(";", at)
    cell, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(1'b0)", text[at:end], count=1)
    if count != 1:
        sys.exit(f"{args.instance} has no CLK pin")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text[:at] + cell + text[end:])
    print(f"{args.out}: {args.netlist} with {args.instance}/CLK tied to 1'b0")


if __name__ == "__main__":
    main()
