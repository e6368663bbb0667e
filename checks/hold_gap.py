#!/usr/bin/env python3
"""Gap between two hold-slack tables of the same endpoints: the later layout's minus the earlier's."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("earlier")
parser.add_argument("later")
parser.add_argument("--below", type=float, default=0.2, help="endpoints whose earlier slack is below this, in ns")
args = parser.parse_args()


def table(path):
    with open(path) as handle:
        rows = {row["endpoint"]: float(row["slack"]) for row in csv.DictReader(handle)}
    if not rows:
        sys.exit(f"FAIL: no endpoints in {path}")
    return rows


earlier = table(args.earlier)
later = table(args.later)
common = [name for name in earlier if name in later and earlier[name] < args.below]
if len(common) < 10:
    sys.exit(f"FAIL: only {len(common)} endpoints in both tables under {args.below} ns")
gaps = sorted(later[name] - earlier[name] for name in common)
count = len(gaps)
print(f"{count} endpoints under {args.below} ns in the earlier table, {len(earlier)} and {len(later)} in all")
for share in (0.001, 0.01, 0.05, 0.5):
    print(f"FIGURE hold_gap_p{share * 100:g}_ns {gaps[int(share * count)]:.4f}")
print(f"FIGURE hold_gap_mean_ns {sum(gaps) / count:.4f}")
print(f"FIGURE worst_hold_earlier_ns {min(earlier.values()):.4f}")
print(f"FIGURE worst_hold_later_ns {min(later.values()):.4f}")
worst = sorted(common, key=lambda name: later[name] - earlier[name])[:5]
for name in worst:
    print(f"  {name}: {earlier[name]:.4f} -> {later[name]:.4f}")
