"""Drop map of a supply net over the top's floorplan: each cell pin coloured by its drop, with the
die, the partitions, the SRAMs and the taps drawn in."""

import argparse
import csv
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None
    return sizes


def read_def(path, sizes):
    units, die, blocks = None, None, []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("END COMPONENTS"):
            break
        else:
            match = placed.match(line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                blocks.append((name, master, int(x) / units, int(y) / units, width, height))
    if units is None or die is None:
        raise ValueError(f"{path}: no units or die area")
    return [value / units for value in die], blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="CSV of x_um, y_um, drop_mv from checks/ir_parts.py")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files of the SRAMs and partitions")
    parser.add_argument("--taps", help="source file of the taps: x, y, size, volts a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--max-mv", type=float, help="top of the colour scale")
    args = parser.parse_args()

    sizes = macro_sizes(args.lefs)
    die, blocks = read_def(args.def_file, sizes)
    xs, ys, drops = [], [], []
    with open(args.map) as table:
        for row in csv.DictReader(table):
            xs.append(float(row["x_um"]))
            ys.append(float(row["y_um"]))
            drops.append(float(row["drop_mv"]))
    if not drops:
        print(f"FAIL: {args.map} holds no pins")
        return 1

    width = die[2] - die[0]
    height = die[3] - die[1]
    figure, axes = plt.subplots(figsize=(16, 16 * height / width + 1.2))
    points = axes.scatter(xs, ys, c=drops, s=0.4, cmap="inferno_r", vmin=0, vmax=args.max_mv or max(drops),
                          rasterized=True, linewidths=0)
    axes.add_patch(Rectangle((die[0], die[1]), width, height, fill=False, lw=1.0, ec="black"))
    for name, master, x, y, block_width, block_height in blocks:
        partition = not master.startswith("RM_")
        axes.add_patch(Rectangle((x, y), block_width, block_height, fill=False, lw=1.2 if partition else 0.6,
                                 ec="tab:blue" if partition else "tab:green"))
        if partition:
            axes.text(x + block_width / 2, y + block_height / 2, name, ha="center", va="center", fontsize=9,
                      color="tab:blue")
    if args.taps:
        for line in open(args.taps):
            fields = [float(value) for value in line.split(",")[:2]]
            axes.plot(*fields, marker="v", color="tab:red", markersize=7)
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(args.title, fontsize=10)
    bar = figure.colorbar(points, ax=axes, orientation="horizontal", fraction=0.08, pad=0.12)
    bar.set_label("drop at the cell pins (mV)")
    figure.savefig(args.out, dpi=100, bbox_inches="tight")
    print(f"wrote {args.out}: {len(drops)} pins, {len(blocks)} blocks, worst {max(drops):.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
