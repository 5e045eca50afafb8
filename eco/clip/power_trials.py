#!/usr/bin/env python3
"""Table of the CLIP layout's power trials against the CLIP ECO's power goal.

Each trial's cells at TT come from the project's power report on sign-off's
extraction and workload activity; the difference to the CLIP layout's own
report on the same inputs is added to sign-off's figure of the CLIP layout,
since sign-off prices the macros with its own model. The figures are
estimates of what sign-off would read. A report, not a check: it stops on a
missing or unreadable input, and prints the goal as met or missed.
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def cells_tt(path):
    data = json.loads(Path(path).read_text())
    return data["corners"]["TT"]["total_without_macros"]["total"]


def goal(config):
    data = tomllib.loads(Path(config).read_text())
    for entry in data.get("goal", []):
        if entry.get("figure") == "power_mw" and "max" in entry:
            return float(entry["max"])
    sys.exit(f"{config}: no goal on power_mw")


def timing(log):
    text = Path(log).read_text()
    found = re.findall(r"^clip power: result setup slow (-?[\d.]+) ps, hold fast (-?[\d.]+) ps", text, re.M)
    if not found:
        sys.exit(f"{log}: no result line")
    return float(found[-1][0]), float(found[-1][1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the CLIP layout")
    parser.add_argument("--layout", required=True, help="the power report's power.json of the CLIP layout")
    parser.add_argument("--trial", action="append", default=[], help="NAME=FOLDER")
    args = parser.parse_args()

    limit = goal(args.config)
    figures = json.loads(Path(args.signoff).read_text())["figures"]
    signoff_mw = figures["power_mw"]
    base_cells = cells_tt(args.layout)
    print(f"goal: workload power at TT at most {limit:.2f} mW")
    print(f"CLIP layout: sign-off {signoff_mw:.3f} mW, cells at TT {base_cells:.4f} mW in the power report")
    print(f"{'trial':10s} {'cells TT':>9s} {'change':>8s} {'estimate':>9s} {'setup SS':>9s} {'hold FF':>8s}  goal")
    for item in args.trial:
        name, _, folder = item.partition("=")
        folder = Path(folder)
        cells = cells_tt(folder / "report" / "power.json")
        setup, hold = timing(folder / "trial.log")
        change = cells - base_cells
        estimate = signoff_mw + change
        verdict = "met" if estimate <= limit else f"missed by {estimate - limit:.3f} mW"
        print(f"{name:10s} {cells:9.4f} {change:+8.4f} {estimate:9.3f} {setup:+9.2f} {hold:+8.2f}  {verdict}")


if __name__ == "__main__":
    main()
