#!/usr/bin/env python3
"""Make the release 1.2 source tree: copy the frozen sources to OUT, apply the
patches in order, and write OUT/design.json with every path moved into OUT.

The copy holds rtl/, model/, tb/ and tests/cases/ as the release has them, so
that every patch applies with 'patch -p1' from OUT. A patch that does not apply
cleanly stops the copy.
"""
import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys

TREES = ["rtl", "model", "tb", os.path.join("tests", "cases"), os.path.join("tests", "xcheck")]
CASES = os.path.join("tests", "cases")


def generate(out):
    """Write the copy's cases with its own model over the copied ones.

    Every vector file of the frozen cases must come out byte for byte as it
    was, so that the patched model changes nothing that releases 1.0 and 1.1
    were checked against.
    """
    cases = os.path.join(out, CASES)
    env = dict(os.environ, PYTHONDONTWRITEBYTECODE="1", OPENBLAS_NUM_THREADS="1", OMP_NUM_THREADS="1")
    result = subprocess.run([sys.executable, os.path.join(out, "model", "gen_cases.py"), "--out", cases],
                            env=env, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit("copy.py: the copy's gen_cases.py failed")
    changed = []
    for root, _, files in os.walk(CASES):
        for name in files:
            frozen = os.path.join(root, name)
            if name.endswith(".hex") and not filecmp.cmp(frozen, os.path.join(out, frozen), shallow=False):
                changed.append(frozen)
    if changed:
        sys.exit(f"copy.py: the patched model rewrites {len(changed)} frozen vector files: "
                 + " ".join(sorted(changed)[:8]))


def moved(path, out):
    return os.path.join(out, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cases-arg", default="cases",
                        help="the bench's plusarg that names the case folder")
    parser.add_argument("--generate", action="store_true",
                        help="write the copy's cases with the patched model")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for tree in TREES:
        shutil.copytree(tree, os.path.join(args.out, tree),
                        ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    shutil.copy(args.design, os.path.join(args.out, "design.json"))

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-i", os.path.abspath(patch)], cwd=args.out,
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"copy.py: {patch} does not apply cleanly")
    if args.generate:
        generate(args.out)

    with open(os.path.join(args.out, "design.json")) as handle:
        design = json.load(handle)
    design["files"] = [moved(name, args.out) for name in design["files"]]
    design["inc"] = [moved(name, args.out) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name, args.out) for name in bench["files"]]
    bench["inc"] = [moved(name, args.out) for name in bench["inc"]]
    bench["data"] = [moved(name, args.out) for name in bench["data"]]
    cases = moved(os.path.join("tests", "cases"), args.out)
    bench["plusargs"] = [f"{entry} +{args.cases_arg}={cases}" for entry in bench["plusargs"]]
    design["spec"] = moved(design["spec"], args.out) if os.path.exists(moved(design["spec"], args.out)) else design["spec"]
    design["model"] = moved(design["model"], args.out)
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    for name in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.isfile(name):
            sys.exit(f"copy.py: {name} is missing from the copy")
    print(f"copy.py: {args.out} holds the patched sources, {len(args.patches)} patches applied")


if __name__ == "__main__":
    main()
