#!/usr/bin/env python3
"""Compare two SPEF files of one layout on a list of nets.

For each net: total capacitance, the sum of its resistors, and the share of
that sum that lies in vias. A resistor counts as a via when its value is a
whole fraction (1 to 8 cuts in parallel) of one of the via resistances that
the kit's RC set-up gives with set_layer_rc -via (in kilohm, as the layout
tools read it). The nets come from a path file written by
scripts/handoff_path.tcl (lines "point PIN NET ...") or from --net.

Stops on a net that either file lacks, and on a file without a name map or
units, so that a missing figure never reads as zero.
"""
import argparse
import gzip
import re
import sys


def read_via_ohms(rc_setup):
    ohms = {}
    with open(rc_setup) as handle:
        for line in handle:
            found = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if found:
                ohms[found.group(1)] = float(found.group(2)) * 1000.0
    if not ohms:
        sys.exit(f"{rc_setup}: no set_layer_rc -via line")
    return ohms


def via_layer(value, via_ohms):
    for layer, ohms in via_ohms.items():
        for cuts in range(1, 9):
            if abs(value - ohms / cuts) <= 1e-4 * ohms:
                return layer
    return None


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_nets(path, wanted, via_ohms):
    """Figures of the wanted nets (full names) in one SPEF."""
    names = {}
    units = {}
    figures = {}
    with opener(path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and re.match(r"\*\d+ ", line):
                    index, name = line.split(None, 1)
                    names[index] = name.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            for unit in ("C_UNIT", "R_UNIT"):
                if line.startswith(f"*{unit} "):
                    value, scale = line.split()[1:3]
                    factor = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}.get(scale.upper())
                    if factor is None:
                        sys.exit(f"{path}: unit {line.strip()} is not read")
                    units[unit] = float(value) * factor
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                net = name if name in wanted else None
                if net is not None:
                    figures[net] = {"cap": float(total) * units["C_UNIT"], "res": 0.0, "via": 0.0,
                                    "resistors": 0, "vias": 0, "ground": 0.0, "coupling": 0.0}
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                net = None
                section = None
                continue
            fields = line.split()
            if section == "cap" and len(fields) == 3:
                figures[net]["ground"] += float(fields[2]) * units["C_UNIT"]
            elif section == "cap" and len(fields) == 4:
                figures[net]["coupling"] += float(fields[3]) * units["C_UNIT"]
            elif section == "res" and len(fields) == 4:
                value = float(fields[3]) * units["R_UNIT"]
                record = figures[net]
                record["res"] += value
                record["resistors"] += 1
                if via_layer(value, via_ohms):
                    record["via"] += value
                    record["vias"] += 1
    if "C_UNIT" not in units or "R_UNIT" not in units:
        sys.exit(f"{path}: no C_UNIT or R_UNIT")
    missing = sorted(set(wanted) - set(figures))
    if missing:
        sys.exit(f"{path}: no *D_NET for {', '.join(missing[:5])}")
    return figures


def path_nets(path):
    nets = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "point" and len(fields) > 2 and fields[2] not in ("", "-") and fields[2] not in nets:
                nets.append(fields[2])
    if not nets:
        sys.exit(f"{path}: no point line with a net")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first", required=True, help="first SPEF (named A in the table)")
    parser.add_argument("--second", required=True, help="second SPEF (B)")
    parser.add_argument("--rc-setup", required=True, help="the kit's RC set-up, for the via resistances")
    parser.add_argument("--path", help="path file of scripts/handoff_path.tcl")
    parser.add_argument("--net", action="append", default=[])
    args = parser.parse_args()
    nets = list(args.net)
    if args.path:
        nets += [n for n in path_nets(args.path) if n not in nets]
    if not nets:
        sys.exit("no net to compare")
    via_ohms = read_via_ohms(args.rc_setup)
    first = read_nets(args.first, set(nets), via_ohms)
    second = read_nets(args.second, set(nets), via_ohms)
    print(f"A {args.first}\nB {args.second}")
    print("net\tC_A_fF\tC_B_fF\tR_A_ohm\tR_B_ohm\tRvia_A_ohm\tRvia_B_ohm\tvias_A\tvias_B\tresistors_A\tresistors_B")
    totals = {key: 0.0 for key in ("ca", "cb", "ra", "rb", "va", "vb")}
    for net in nets:
        a, b = first[net], second[net]
        print(f"{net}\t{a['cap']:.3f}\t{b['cap']:.3f}\t{a['res']:.1f}\t{b['res']:.1f}\t{a['via']:.1f}\t{b['via']:.1f}"
              f"\t{a['vias']}\t{b['vias']}\t{a['resistors']}\t{b['resistors']}")
        for key, value in (("ca", a["cap"]), ("cb", b["cap"]), ("ra", a["res"]), ("rb", b["res"]),
                           ("va", a["via"]), ("vb", b["via"])):
            totals[key] += value
    print(f"total\t{totals['ca']:.3f}\t{totals['cb']:.3f}\t{totals['ra']:.1f}\t{totals['rb']:.1f}"
          f"\t{totals['va']:.1f}\t{totals['vb']:.1f}")


if __name__ == "__main__":
    main()
