#!/usr/bin/env python3
"""Runs a command and records the peak resident memory of its process tree."""
import argparse
import os
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{entry}/statm") as handle:
                resident = int(handle.read().split()[1]) * PAGE
        except (OSError, IndexError, ValueError):
            continue
        name = stat[stat.index("(") + 1:stat.rindex(")")]
        parent = int(stat[stat.rindex(")") + 2:].split()[1])
        table[int(entry)] = (parent, resident, name)
    return table


def tree(root, table):
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    found, stack = [], [root]
    while stack:
        pid = stack.pop()
        if pid in table:
            found.append(pid)
        stack.extend(children.get(pid, []))
    return found


def available():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file for the figures")
    parser.add_argument("--label", default="run")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    start = time.time()
    child = subprocess.Popen(command)
    peak, peak_at, peak_top, lowest = 0, 0.0, "", available()
    while child.poll() is None:
        table = processes()
        members = tree(child.pid, table)
        total = sum(table[pid][1] for pid in members)
        if total > peak:
            biggest = max(members, key=lambda pid: table[pid][1])
            peak, peak_at = total, time.time() - start
            peak_top = f"{table[biggest][2]} {table[biggest][1] / 2**30:.1f} GB"
        lowest = min(lowest, available())
        time.sleep(args.interval)

    seconds = time.time() - start
    line = (f"memory {args.label}: peak {peak / 2**30:.1f} GB of the process tree at {peak_at / 60:.0f} min "
            f"(largest process {peak_top}), lowest available {lowest / 2**30:.1f} GB, "
            f"{seconds / 60:.0f} min, exit {child.returncode}")
    with open(args.out, "w") as handle:
        handle.write(line + "\n")
    sys.exit(child.returncode)


main()
