#!/usr/bin/env python3
"""Worst slack by path class, side by side, as an RST list-table.

Each argument is LABEL=FILE, FILE a CSV written by checks/path_classes.tcl (class, slack_ns,
start, end). Rows follow the classes of the first file; a class that a file lacks shows as a dash,
and one with no path as "none". Fails on a file that is missing, empty or not such a CSV.
"""
import csv
import sys


def read(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not rows or set(rows[0]) != {"class", "slack_ns", "start", "end"}:
        sys.exit(f"FAIL: {path} is not a path-class table")
    return {row["class"]: row for row in rows}, [row["class"] for row in rows]


def main():
    columns = []
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        if not path:
            sys.exit(f"FAIL: {argument}: give LABEL=FILE")
        columns.append((label, *read(path)))
    if not columns:
        sys.exit(__doc__)
    order = columns[0][2]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - class")
    for label, _, _ in columns:
        print(f"     - {label}")
    for name in order:
        print(f"   * - {name}")
        for _, table, _ in columns:
            row = table.get(name)
            if row is None:
                cell = "-"
            elif row["slack_ns"] == "":
                cell = "none"
            else:
                cell = f"{float(row['slack_ns']):+.3f}"
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
