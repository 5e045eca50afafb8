import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="Removed cells against the frozen check's exceptions")
parser.add_argument("--removed", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args()

with open(args.removed) as handle:
    removed = {line.split()[0] for line in handle if line.strip()}
with open(args.config, "rb") as handle:
    listed = {name for name in tomllib.load(handle)["frozen"]["except"] if re.fullmatch(r"_\d+_|[a-z]+\d+", name)}

if removed != listed:
    print("CHECK clip-removed FAIL: removed but not excepted: " + " ".join(sorted(removed - listed)[:10])
          + "; excepted but not removed: " + " ".join(sorted(listed - removed)[:10]))
    sys.exit(1)
print(f"CHECK clip-removed PASS: {len(removed)} cells removed, each excepted by name in the frozen check")
