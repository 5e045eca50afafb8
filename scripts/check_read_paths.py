#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib


def verdict(status, text):
    print(f"CHECK read-paths {status}: {text}")
    sys.exit(0 if status == "PASS" else 1)


def read_modes(config):
    """Modes of a sign-off configuration and of the files that it includes."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    modes = {}
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        modes.update(read_modes(path))
    modes.update({mode["name"]: mode["sdc"] for mode in settings.get("mode", [])})
    return modes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration that lists the modes")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--script", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "FILE"), default=[],
                        help="use FILE in place of the mode's own SDC")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        modes = read_modes(args.config)
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        verdict("FAIL", f"cannot read the modes from {args.config}: {error}")
    if not modes:
        verdict("FAIL", f"{args.config} lists no mode")
    for name, path in args.sdc:
        if name not in modes:
            verdict("FAIL", f"no mode {name} in {args.config}")
        modes[name] = [path]
    if not os.path.exists(args.netlist):
        verdict("FAIL", f"no netlist {args.netlist}")

    # ONE TIMER SESSION A MODE
    os.makedirs(args.out, exist_ok=True)
    runs = {}
    for name, files in modes.items():
        env = dict(os.environ, CHECK_MODE=name, CHECK_SDC=" ".join(files), CHECK_NETLIST=args.netlist)
        log = open(os.path.join(args.out, f"{name}.log"), "w")
        command = shlex.split(args.timer) + [args.script]
        runs[name] = (subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log)

    results = {}
    for name, (process, log) in runs.items():
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "timed out"
        log.close()
        with open(log.name) as handle:
            text = handle.read()
        found = re.findall(rf"^MODE {re.escape(name)} (PASS|FAIL): (.*)$", text, re.M)
        if status != 0 or len(found) != 1:
            tail = " | ".join(text.strip().splitlines()[-3:])
            results[name] = ("FAIL", f"the timer ended with {status} and no result ({tail})")
        else:
            results[name] = found[0]

    # REPORT
    for name, (status, text) in results.items():
        print(f"{name} ({' '.join(modes[name])}): {status}: {text}")
    failed = [name for name, (status, _) in results.items() if status != "PASS"]
    if failed:
        verdict("FAIL", f"mode {', '.join(failed)}: {results[failed[0]][1]}")
    verdict("PASS", f"in {' and '.join(results)} no exception touches a register-file read path; "
                    f"{results[next(iter(results))][1]}")


if __name__ == "__main__":
    main()
