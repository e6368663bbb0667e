#!/usr/bin/env python3
"""Slack, cells and area of a level's layout stages from their summaries, as an RST table."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reports", type=Path, help="a level's reports folder")
parser.add_argument("stages", nargs="+", help="stage names in flow order")
args = parser.parse_args()

rows = []
for stage in args.stages:
    path = args.reports / f"{stage}.summary.txt"
    if not path.exists():
        sys.exit(f"FAIL: no summary of stage {stage} at {path}")
    text = path.read_text()
    scenes = {name: (setup, hold) for name, setup, hold in re.findall(r"^scene (\S+) setup (\S+) ns hold (\S+) ns$", text, re.M)}
    cells = re.search(r"^standard cells (\d+), (\d+) um2$", text, re.M)
    setup = re.search(r"^worst setup slack (\S+) ns$", text, re.M)
    hold = re.search(r"^worst hold slack (\S+) ns$", text, re.M)
    if not (cells and setup and hold):
        sys.exit(f"FAIL: {path} lacks slack or cell lines")
    # Stages ahead of the clock tree time one corner on ideal clocks, where hold means little
    if scenes:
        slow_setup, fast_hold, clocks = scenes["slow"][0], scenes["fast"][1], "propagated"
    else:
        slow_setup, fast_hold, clocks = setup.group(1), "-", "ideal"
    rows.append((stage, clocks, slow_setup, fast_hold, cells.group(1), cells.group(2)))

header = ("stage", "clocks", "setup, slow (ns)", "hold, fast (ns)", "cells", "cell area (um2)")
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
