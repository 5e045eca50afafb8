#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

FIGURE = re.compile(r"^FIGURE (\S+)(?: (.*))?$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def verdict(status, text):
    print(f"CHECK latency {status}: {text}")
    sys.exit(0 if status == "PASS" else 1)


def read_runs(folder):
    """Figures printed by each gate-level run: netlist, run name, start, figures."""
    runs = []
    for path in sorted(glob.glob(os.path.join(folder, "gatesim", "*", "run.*.log"))):
        netlist = os.path.basename(os.path.dirname(path))
        name = os.path.basename(path)[len("run."):-len(".log")]
        figures = defaultdict(list)
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                found = FIGURE.match(line.strip())
                if not found:
                    continue
                value = (found.group(2) or "").strip()
                if not NUMBER.match(value):
                    raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
                figures[found.group(1)].append(float(value))
        runs.append((netlist, name, dict(figures)))
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with gatesim")
    parser.add_argument("--max-latency", type=float, required=True)
    parser.add_argument("--max-cycles-per-sample", type=float, required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        gatesim = report["checks"]["gatesim"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        verdict("FAIL", f"no gate simulation in {args.report}: {error!r}")
    folder = os.path.dirname(args.report)
    try:
        runs = read_runs(folder)
    except (OSError, ValueError) as error:
        verdict("FAIL", str(error))

    # RUNS
    # Each run of the bench must print the same figures on every netlist and
    # from every start; a run that stopped early prints fewer or none.
    faults = []
    netlists = sorted({netlist for netlist, _, _ in runs})
    commands = glob.glob(os.path.join(folder, "gatesim", "*", "run.*.log.cmd"))
    finished = {os.path.join(folder, "gatesim", netlist, f"run.{name}.log") for netlist, name, _ in runs}
    unfinished = sorted(path[:-len(".cmd")] for path in commands if path[:-len(".cmd")] not in finished)
    if unfinished:
        faults.append(f"{len(unfinished)} runs have no log, such as {unfinished[0]}")
    for wanted in ("synth", "final"):
        if wanted not in netlists:
            faults.append(f"no run on the {wanted} netlist")
    printed = defaultdict(set)
    for netlist, name, figures in runs:
        bench_run = name.rsplit(".", 1)[0]
        printed[bench_run].add(tuple(sorted(figures)))
        if not figures:
            faults.append(f"{netlist} run {name} printed no figure")
    for bench_run, names in sorted(printed.items()):
        if len(names) > 1:
            faults.append(f"run {bench_run} printed different figures: {sorted(names)}")

    # FIGURES
    latency = defaultdict(list)
    per_sample = defaultdict(list)
    for netlist, name, figures in runs:
        for value in figures.get("latency_cycles", []):
            latency[value].append(f"{netlist}/{name}")
        for value in figures.get("cycles_per_sample", []):
            per_sample[value].append(f"{netlist}/{name}")
    for netlist in netlists:
        for figure in ("latency_cycles", "cycles_per_sample"):
            if not any(figure in figures for net, _, figures in runs if net == netlist):
                faults.append(f"no {figure} on the {netlist} netlist")
    if len(latency) > 1:
        counts = ", ".join(f"{value:g} in {len(where)} ({where[0]})"
                           for value, where in sorted(latency.items(), key=lambda item: len(item[1])))
        faults.append(f"latency differs between runs: {counts}")
    for value, where in sorted(latency.items()):
        if value > args.max_latency:
            faults.append(f"latency {value:g} cycles in {len(where)} runs ({where[0]}), limit {args.max_latency:g}")
    for value, where in sorted(per_sample.items()):
        if value > args.max_cycles_per_sample:
            faults.append(f"{value:g} cycles a sample in {len(where)} runs ({where[0]}), "
                          f"limit {args.max_cycles_per_sample:g}")

    # REPORT
    print(f"gate simulation: {len(runs)} runs on {', '.join(netlists) or 'no netlist'}, "
          f"sign-off's verdict on it: {gatesim.get('status')}")
    print("figure              value  runs")
    for value, where in sorted(latency.items()):
        print(f"latency_cycles     {value:6g}  {len(where)}")
    for value, where in sorted(per_sample.items()):
        print(f"cycles_per_sample  {value:6g}  {len(where)}")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        more = f" ({len(faults) - 1} more faults above)" if len(faults) > 1 else ""
        verdict("FAIL", f"{faults[0]}{more}")
    latency_value = next(iter(latency))
    verdict("PASS", f"latency {latency_value:g} cycles in all {sum(map(len, latency.values()))} figures "
                    f"(limit {args.max_latency:g}), at most {max(per_sample):g} cycles a sample "
                    f"(limit {args.max_cycles_per_sample:g}), {len(runs)} runs on {' and '.join(netlists)}")


if __name__ == "__main__":
    main()
