#!/usr/bin/env python3
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [-- SETTING ...]")
    stamp = sys.argv[1]
    words = sys.argv[2:]
    files, settings = words, []
    if "--" in words:
        cut = words.index("--")
        files, settings = words[:cut], words[cut + 1:]

    lines = []
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"stamp.py: input {name} is missing")
        with open(name, "rb") as handle:
            lines.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {name}")
    for setting in settings:
        lines.append(f"setting  {setting}")
    text = "\n".join(lines) + "\n"

    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
