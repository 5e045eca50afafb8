import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys

BENCH_FAILURE = re.compile(r"^(CHECK FAILED|BENCH FAIL)")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


def load(path, source):
    with open(path) as handle:
        mutants = json.load(handle)
    problems = []
    for mutant in mutants:
        with open(os.path.join(source, mutant["file"])) as handle:
            found = handle.read().count(mutant["old"])
        if found != 1:
            problems.append(f"{mutant['name']}: pattern found {found} times in {mutant['file']}")
        elif mutant["old"] == mutant["new"]:
            problems.append(f"{mutant['name']}: the replacement is the pattern itself")
    return mutants, problems


def plant(mutant, source, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(source, rtl)
    path = os.path.join(rtl, mutant["file"])
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text.replace(mutant["old"], mutant["new"], 1))
    return rtl


# ONE RUN
# Returns caught, passed or a reason why the run cannot be judged. Only the
# bench's own failure lines count as a catch, whatever ended the run.
def judge(command, log, timeout):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            status = process.wait()
            timed_out = True
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    if timed_out:
        with open(log, "a") as handle:
            handle.write(f"mutants.py: run ended after {timeout} s\n")

    failures = [line for line in lines if BENCH_FAILURE.match(line)]
    verdicts = [line for line in lines if VERDICT.match(line)]
    if failures:
        return "caught", failures[0].strip()
    if timed_out:
        return "unjudged", f"time-out after {timeout} s"
    if not verdicts:
        return "unjudged", f"no verdict, exit {status}"
    if verdicts[-1].strip() == "BENCH PASS" and status == 0:
        return "passed", ""
    return "unjudged", f"{verdicts[-1].strip()}, exit {status}"


def run_mutant(mutant, args, template):
    folder = os.path.join(args.out, mutant["name"])
    rtl = plant(mutant, args.source, folder)
    caught, unjudged, first = [], [], ""
    for run in args.runs.split():
        words = [word.format(rtl=rtl, work=folder, run=run) for word in template]
        outcome, detail = judge(words, os.path.join(folder, f"{run}.log"), args.timeout)
        if outcome == "caught":
            caught.append(run)
            first = first or f"{run}: {detail}"
        elif outcome == "unjudged":
            unjudged.append(f"{run} ({detail})")
    shutil.rmtree(os.path.join(folder, "cache"), ignore_errors=True)
    return mutant, caught, unjudged, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="mutants as JSON: name, change, file, old, new")
    parser.add_argument("--source", required=True, help="RTL folder that every mutant copies")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", required=True, help="bench runs, separated by spaces")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--check", default="clip-mutants")
    args = parser.parse_args()

    # The run command comes from the make include, with {rtl}, {work} and
    # {run} standing for the mutant's RTL folder, its own folder and the run.
    template = shlex.split(os.environ.get("CLIP_MUTANT_SIM", ""))
    if not template:
        print(f"CHECK {args.check} FAIL: CLIP_MUTANT_SIM gives no run command")
        return 2
    mutants, problems = load(args.list, args.source)
    if problems:
        for problem in problems:
            print(problem)
        print(f"CHECK {args.check} FAIL: {len(problems)} of {len(mutants)} mutants cannot be planted")
        return 2
    os.makedirs(args.out, exist_ok=True)

    rows, survivors, unjudged_names = [], [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda mutant: run_mutant(mutant, args, template), mutants)
        for mutant, caught, unjudged, first in results:
            label = f"{mutant['name']} {mutant['change']}"
            if caught:
                line = f"{label}: caught by {', '.join(caught)}"
            elif unjudged:
                line = f"{label}: not caught"
            else:
                line = f"{label}: survives"
                survivors.append(mutant["name"])
            if unjudged:
                line += f"; not judged: {', '.join(unjudged)}"
                unjudged_names.append(mutant["name"])
            print(line, flush=True)
            rows.append([mutant["name"], mutant["change"], ", ".join(caught) or "none",
                         "; ".join(unjudged) or "-", first or "-"])

    with open(os.path.join(args.out, "summary.tsv"), "w") as handle:
        handle.write("mutant\tchange\tcaught by\tnot judged\tfirst failure\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    caught_count = sum(1 for row in rows if row[2] != "none")
    if not survivors and not unjudged_names:
        print(f"CHECK {args.check} PASS: {caught_count} of {len(rows)} mutants caught")
        return 0
    reasons = []
    if survivors:
        reasons.append("survivors " + " ".join(survivors))
    if unjudged_names:
        reasons.append("runs not judged in " + " ".join(unjudged_names))
    print(f"CHECK {args.check} FAIL: {caught_count} of {len(rows)} mutants caught, {', '.join(reasons)}")
    return 2 if unjudged_names else 1


if __name__ == "__main__":
    sys.exit(main())
