#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import check_scan
import netlist as reader


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()

    design = reader.read(args.netlist)
    outputs = check_scan.read_outputs(args.lef)
    design.index(lambda master: outputs.get(master, set()))
    buffers = [inst for inst in design.instances if inst.name.startswith(args.prefix)]
    if not buffers:
        sys.exit(f"count_hold: no instance named {args.prefix}* in {args.netlist}")

    def output_net(inst):
        pins = [pin for pin in inst.pins if pin in outputs.get(inst.master, set())]
        if len(pins) != 1:
            sys.exit(f"count_hold: {inst.name} ({inst.master}) has no single output")
        return inst.pins[pins[0]][0]

    # CHAIN ENDS
    # Each buffer is followed through the buffers after it to the pins where
    # its chain ends.
    classes = Counter()
    for buffer in buffers:
        seen = set()
        pending = [buffer]
        ends = set()
        while pending:
            inst = pending.pop()
            if inst.name in seen:
                continue
            seen.add(inst.name)
            for load, pin in design.loads.get(output_net(inst), []):
                if load.name.startswith(args.prefix):
                    pending.append(load)
                else:
                    ends.add("SI" if pin == "SI" else "other")
        if ends == {"SI"}:
            classes["scan input only"] += 1
        elif "SI" in ends:
            classes["scan input and other pins"] += 1
        else:
            classes["other pins only"] += 1

    logic = sum(1 for inst in design.instances if not reader.PHYSICAL.match(inst.master))
    print(f"{len(buffers)} buffers named {args.prefix}* among {logic} logic cells")
    for name, count in classes.most_common():
        print(f"  {count:7d}  chain ends at {name}")

    # SCAN LINKS
    # Each SI is followed back through the buffers to the flop that drives it,
    # and the link is counted by whether both flops share a clock net.
    links = Counter()
    for inst in design.instances:
        if "SI" not in inst.pins or "CLK" not in inst.pins:
            continue
        count = 0
        driver = design.drivers.get(inst.pins["SI"][0])
        while driver is not None and isinstance(driver[0], reader.Instance) \
                and driver[0].name.startswith(args.prefix):
            count += 1
            source = [pin for pin in driver[0].pins if pin not in outputs.get(driver[0].master, set())]
            driver = design.drivers.get(driver[0].pins[source[0]][0])
        if driver is None or not isinstance(driver[0], reader.Instance) or "CLK" not in driver[0].pins:
            links[("from no flop", min(count, 3))] += 1
            continue
        same = driver[0].pins["CLK"][0] == inst.pins["CLK"][0]
        links[("inside a leaf" if same else "between leaves", min(count, 3))] += 1
    print("scan links by hold buffers on them (0, 1, 2, 3 or more):")
    for kind in ("inside a leaf", "between leaves", "from no flop"):
        print(f"  {kind:15s}" + "".join(f"{links[(kind, count)]:8d}" for count in range(4)))


if __name__ == "__main__":
    main()
