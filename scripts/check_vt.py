#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import netlist as reader

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def verdict(status, text):
    print(f"CHECK slvt-share {status}: {text}")
    sys.exit(0 if status == "PASS" else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        design = reader.read(args.netlist)
    except (OSError, reader.NetlistError) as error:
        verdict("FAIL", f"cannot read {args.netlist}: {error}")

    # Tap, fill and decap cells have no threshold to choose and are left out,
    # as sign-off leaves them out of its cell count.
    flavours = Counter()
    unknown = Counter()
    for inst in design.instances:
        if inst.master in args.macros or reader.PHYSICAL.match(inst.master):
            continue
        found = FLAVOUR.search(inst.master)
        if found:
            flavours[found.group(1)] += 1
        else:
            unknown[inst.master] += 1
    if unknown:
        verdict("FAIL", f"no known flavour on {sum(unknown.values())} cells, such as "
                        f"{', '.join(sorted(unknown)[:5])}")
    cells = sum(flavours.values())
    if cells == 0:
        verdict("FAIL", f"{args.netlist} holds no standard cell")

    shares = {flavour: 100.0 * flavours[flavour] / cells for flavour in NAMES}
    print("flavour  cells   share")
    for flavour, name in NAMES.items():
        print(f"{name:<7}  {flavours[flavour]:>6}  {shares[flavour]:5.1f}%")
    mix = ", ".join(f"{name} {shares[flavour]:.1f}%" for flavour, name in NAMES.items())
    figure = (f"{shares['SL']:.1f}% of {cells} cells are SLVT ({flavours['SL']}), limit {args.limit_pct:g}% "
              f"({mix})")
    verdict("PASS" if shares["SL"] <= args.limit_pct else "FAIL", figure)


if __name__ == "__main__":
    main()
