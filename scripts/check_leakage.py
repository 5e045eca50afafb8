#!/usr/bin/env python3
import argparse
import json
import sys


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        return report["corners"]
    except (OSError, ValueError, KeyError) as error:
        print(f"CHECK leakage FAIL: cannot read {path}: {error}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--min-cut-pct", type=float, required=True)
    parser.add_argument("--report-only", action="store_true",
                        help="print the figure against the limit without judging it")
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    rows = []
    for corner in ("SS", "TT", "FF"):
        if corner not in before or corner not in after:
            print(f"CHECK leakage FAIL: corner {corner} is missing from a report")
            sys.exit(1)
        cells = (before[corner]["total_without_macros"]["leakage"], after[corner]["total_without_macros"]["leakage"])
        whole = (before[corner]["total"]["leakage"], after[corner]["total"]["leakage"])
        rows.append((corner, cells, whole))

    # TABLE
    print(f"{'corner':6} {'cells before':>12} {'after':>8} {'cut':>6}   {'with macros':>11} {'after':>8} {'cut':>6}")
    for corner, cells, whole in rows:
        cut = 100 * (1 - cells[1] / cells[0])
        whole_cut = 100 * (1 - whole[1] / whole[0])
        print(f"{corner:6} {cells[0]:12.4f} {cells[1]:8.4f} {cut:5.1f}%   {whole[0]:11.4f} {whole[1]:8.4f} {whole_cut:5.1f}%")

    # The macros' views are typical-only, so their leakage is the same at
    # every corner and is not an SS figure. The target is judged on the cells.
    corner, cells, whole = next(row for row in rows if row[0] == args.corner)
    cut = 100 * (1 - cells[1] / cells[0])
    whole_cut = 100 * (1 - whole[1] / whole[0])
    line = (f"cell leakage at {corner} {cells[1]:.4f} mW, {cut:.1f}% below {cells[0]:.4f} mW "
            f"(limit {args.min_cut_pct:.0f}%); with the macros' typical views {whole_cut:.1f}% below")
    if args.report_only:
        print(f"REPORT leakage: {line}")
        return
    if cut < args.min_cut_pct:
        print(f"CHECK leakage FAIL: {line}")
        sys.exit(1)
    print(f"CHECK leakage PASS: {line}")


if __name__ == "__main__":
    main()
