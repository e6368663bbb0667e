#!/usr/bin/env python3
"""Power of a layout by group, clock network part, unit and memory, from the sign-off's instance table."""

import argparse
import collections
import csv
import json
import re
import sys

PHYSICAL = re.compile(r"^sg13g2_(decap|fill|antenna|tie)")
REGISTER = re.compile(r"^sg13g2_(s?dfr|dll|dlh|sdfr)")
SRAM = re.compile(r"^RM_IHPSG13_")
SPARE = re.compile(r"^spare_\d+_")


def read_instances(path):
    table = {}
    with open(path) as file:
        rows = csv.reader(file, delimiter="\t")
        header = next(rows)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL: {path}: unexpected header {header}")
        for row in rows:
            if len(row) != 6:
                sys.exit(f"FAIL: {path}: unparsed line {row}")
            table[row[0]] = (row[1], *(float(value) for value in row[2:]))
    if not table:
        sys.exit(f"FAIL: {path}: no instances")
    return table


def read_clock_network(path):
    drivers, sinks = {}, {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            if row["kind"] == "sink":
                sinks[name] = row
            elif row["kind"] != "port":
                drivers[name] = row
    if not drivers:
        sys.exit(f"FAIL: {path}: no clock network")
    return drivers, sinks


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)")
NET = re.compile(r"\\\S+|[^{},\s]+")


def unit_of(name):
    if "." in name:
        return re.sub(r"\[\d+\]$", "[*]", name.split(".")[0])
    return None


def logic_units(path, cells):
    """Unit of each unnamed logic cell: that of the nearest register or memory its output reaches."""
    drives, loads = collections.defaultdict(list), collections.defaultdict(list)
    with open(path) as file:
        text = file.read()
    found = 0
    for cell, name, pins in INSTANCE.findall(text):
        name = name.lstrip("\\").strip()
        if name not in cells:
            continue
        found += 1
        for pin, nets in CONNECTION.findall(pins):
            for net in NET.findall(nets):
                (drives if pin in OUTPUT_PINS else loads)[net.lstrip("\\")].append(name)
    if found < len(cells) * 0.9:
        sys.exit(f"FAIL: {path}: {found} of {len(cells)} instances found in the netlist")
    inputs = collections.defaultdict(list)
    for net, names in loads.items():
        for name in names:
            inputs[name].append(net)
    units = {name: unit_of(name) for name in sorted(cells) if unit_of(name)}
    queue = collections.deque(units)
    while queue:
        name = queue.popleft()
        for net in inputs[name]:
            for driver in drives.get(net, []):
                if driver not in units:
                    units[driver] = units[name]
                    queue.append(driver)
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--whole", required=True, help="instance table of the whole run")
    parser.add_argument("--window", required=True, help="instance table of the traffic window")
    parser.add_argument("--clock-network", required=True)
    parser.add_argument("--netlist", required=True, help="the layout's netlist, for the units of logic cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="cells of hardened blocks")
    parser.add_argument("--block-report", help="sign-off report of the blocks' own run, whole run")
    parser.add_argument("--block-window-report", help="sign-off report of the blocks' own run, window")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    whole = read_instances(args.whole)
    window = read_instances(args.window)
    if set(whole) != set(window):
        sys.exit(f"FAIL: the two tables hold different instances ({len(set(whole) ^ set(window))} differ)")
    drivers, sinks = read_clock_network(args.clock_network)
    missing = [name for name in list(drivers) + list(sinks) if name not in whole]
    if missing:
        sys.exit(f"FAIL: {len(missing)} clock network cells are not in the power table, such as {missing[0]}")
    blocks = set(args.blocks)
    units_by_cell = logic_units(args.netlist, {name for name, row in whole.items() if not PHYSICAL.match(row[0])})
    block_figures = {}
    if blocks:
        for key, path in (("whole", args.block_report), ("window", args.block_window_report)):
            if not path:
                sys.exit("FAIL: blocks need the reports of their own runs")
            with open(path) as file:
                block_figures[key] = json.load(file)["figures"]["power_mw"] * 1e-3

    # Blocks count at their own runs' figures, as the top's sign-off counts them
    def block_power(table):
        return block_figures["whole" if table is whole else "window"]

    groups = collections.defaultdict(lambda: [0.0] * 5)
    clock_parts = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    memories = []
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])

    for name, (cell, internal, switching, leakage, total) in whole.items():
        window_total = window[name][4]
        if cell in blocks:
            group = "macro: partitions"
            total, window_total = block_power(whole), block_power(window)
            internal = switching = leakage = float("nan")
        elif name in drivers:
            group = "clock"
            row = drivers[name]
            part = {"buffer": "tree buffers", "gate": "clock gates", "delay": "SRAM clock delay cells",
                    "root_delay": "root delay cells"}[row["kind"]]
            if SPARE.match(name):
                part = "spare clock gates"
            if row["kind"] == "buffer":
                part += ", behind a gate" if row["gated"] == "1" else ", ungated"
            # Switching power of the net that a driver drives, by the share of each load
            wire, sink_pins, tree_pins = (float(row[key]) for key in ("wire_pf", "sink_pin_pf", "tree_pin_pf"))
            load = wire + sink_pins + tree_pins
            for share, label in ((wire, "clock wires"), (sink_pins, "sink clock pins"), (tree_pins, "tree cell inputs")):
                if load > 0:
                    entry = clock_parts[f"switching into {label}"]
                    entry[1] += switching * share / load
                    entry[2] += window[name][2] * share / load
            entry = clock_parts[f"{part}: internal and leakage"]
            entry[0] += 1
            entry[1] += internal + leakage
            entry[2] += window[name][1] + window[name][3]
        elif REGISTER.match(cell):
            group = "sequential"
            kind = "behind a clock gate" if sinks.get(name, {}).get("gated") == "1" else "on an ungated clock"
            if SPARE.match(name):
                kind = "spare flops, " + kind
            entry = registers[kind]
            entry[0] += 1
            entry[1] += total
            entry[2] += window_total
        elif SRAM.match(cell):
            group = "macro: SRAMs"
            memories.append((name, cell, total, window_total))
        elif PHYSICAL.match(cell):
            group = "combinational: decap, fill, ties and diodes"
        else:
            group = "combinational: logic and data buffers"

        figures = groups[group]
        for index, value in enumerate((internal, switching, leakage, total, window_total)):
            figures[index] += value
        if group == "clock":
            unit = "clock network"
        elif cell in blocks:
            unit = name
        elif SPARE.match(name):
            unit = "spare cells"
        elif group.startswith("combinational: decap"):
            unit = "decap, fill, ties and diodes"
        else:
            unit = units_by_cell.get(name, "ports and cells that reach no register")
        entry = units[unit]
        entry[0] += 1
        entry[1] += total
        entry[2] += window_total

    grand = sum(figures[3] for figures in groups.values())
    grand_window = sum(figures[4] for figures in groups.values())

    def mw(value):
        return "" if value != value else f"{value * 1e3:.3f}"

    def table(header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        line = " ".join("=" * width for width in widths)
        out = [line, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), line]
        out += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
        print("\n".join(out + [line, ""]))

    print(args.title)
    print("-" * len(args.title))
    print()
    table(["group", "internal mW", "switching mW", "leakage mW", "whole run mW", "share", "window mW"],
          [[group, mw(f[0]), mw(f[1]), mw(f[2]), mw(f[3]), f"{100 * f[3] / grand:.1f}%", mw(f[4])]
           for group, f in sorted(groups.items(), key=lambda item: -item[1][3])]
          + [["total", "", "", "", mw(grand), "100%", mw(grand_window)]])
    table(["clock network part", "cells", "whole run mW", "window mW"],
          [[part, count or "", mw(power), mw(power_window)]
           for part, (count, power, power_window) in sorted(clock_parts.items(), key=lambda item: -item[1][1])])
    table(["registers", "count", "whole run mW", "per register uW", "window mW"],
          [[kind, count, mw(power), f"{power / count * 1e6:.2f}", mw(power_window)]
           for kind, (count, power, power_window) in sorted(registers.items())])
    table(["unit", "cells", "whole run mW", "window mW"],
          [[unit, count, mw(power), mw(power_window)]
           for unit, (count, power, power_window) in sorted(units.items(), key=lambda item: -item[1][1])])
    table(["SRAM", "macro", "whole run mW", "window mW"],
          [[name, cell, mw(power), mw(power_window)] for name, cell, power, power_window in sorted(memories)])
    print(f"FIGURE power_mw {grand * 1e3:.3f}")
    print(f"FIGURE window_power_mw {grand_window * 1e3:.3f}")


if __name__ == "__main__":
    main()
