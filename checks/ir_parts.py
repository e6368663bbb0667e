"""Where a supply net's static drop builds: the grid's SPICE deck solved again, the drop from the
nearest tap to the worst cell split by layer and via, and the power around the worst cell by unit."""

import argparse
import csv
import re
import sys
from collections import defaultdict

import numpy as np
import scipy.sparse
import scipy.sparse.linalg
from scipy.spatial import cKDTree

NODE = re.compile(r"(?:ITerm)?Node_(\w+?)_(-?\d+)_(-?\d+)$")
DBU = 1000.0


class DeckError(Exception):
    pass


def read_deck(path):
    """Resistors, sinks (node, amperes, instance) and sources (node, volts) of write_pg_spice's deck."""
    resistors, sinks, sources = [], [], []
    instance = None
    with open(path) as deck:
        for line in deck:
            words = line.split()
            if not words:
                continue
            if words[0] == "*" and len(words) >= 4 and words[1:3] == ["Sink", "for"]:
                instance = words[3].rsplit("/", 1)[0]
            elif words[0].startswith("*") or words[0].startswith("."):
                continue
            elif words[0][0] == "R":
                if len(words) != 4 or not words[3].startswith("R="):
                    raise DeckError(f"{path}: unread resistor line: {line.strip()}")
                resistors.append((words[1], words[2], float(words[3][2:])))
            elif words[0][0] == "I":
                if len(words) != 5 or words[3] != "DC":
                    raise DeckError(f"{path}: unread sink line: {line.strip()}")
                # drawn from the node to ground on a power net, from ground to the node on a ground net
                node, sign = (words[1], 1.0) if words[2] == "0" else (words[2], -1.0)
                sinks.append((node, sign * float(words[4]), instance))
                instance = None
            elif words[0][0] == "V":
                if len(words) != 5 or words[2] != "0" or words[3] != "DC":
                    raise DeckError(f"{path}: unread source line: {line.strip()}")
                sources.append((words[1], float(words[4])))
            else:
                raise DeckError(f"{path}: unread line: {line.strip()}")
    if not resistors or not sinks or not sources:
        raise DeckError(f"{path}: {len(resistors)} resistors, {len(sinks)} sinks, {len(sources)} sources")
    return resistors, sinks, sources


def solve(resistors, sinks, sources):
    names = {}
    for a, b, _ in resistors:
        names.setdefault(a, len(names))
        names.setdefault(b, len(names))
    count = len(names)
    a = np.array([names[r[0]] for r in resistors])
    b = np.array([names[r[1]] for r in resistors])
    g = 1.0 / np.array([r[2] for r in resistors])
    rows = np.concatenate([a, b, a, b])
    cols = np.concatenate([a, b, b, a])
    vals = np.concatenate([g, g, -g, -g])
    matrix = scipy.sparse.csr_matrix((vals, (rows, cols)), shape=(count, count))
    load = np.zeros(count)
    for node, amperes, _ in sinks:
        if node not in names:
            raise DeckError(f"sink on {node}, which no resistor joins")
        load[names[node]] -= amperes
    fixed = np.zeros(count, dtype=bool)
    volts = np.zeros(count)
    for node, value in sources:
        if node not in names:
            raise DeckError(f"source on {node}, which no resistor joins")
        fixed[names[node]] = True
        volts[names[node]] = value
    free = ~fixed
    right = load[free] - matrix[free][:, fixed] @ volts[fixed]
    volts[free] = scipy.sparse.linalg.spsolve(matrix[free][:, free].tocsc(), right)
    return names, volts, (a, b, np.array([r[2] for r in resistors]))


def part_of(layer_a, layer_b, ya, yb, tap_y, strip_top):
    if layer_a == layer_b == "TopMetal2":
        if ya == yb == tap_y:
            return "TopMetal2 tap strap"
        return "TopMetal2 over the strip" if max(ya, yb) <= strip_top else "TopMetal2 over the partitions"
    if layer_a == layer_b == "TopMetal1":
        return "TopMetal1 in the strip" if max(ya, yb) <= strip_top else "TopMetal1 above the strip"
    if layer_a == layer_b:
        return f"{layer_a} wire"
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    low, high = sorted((layer_a, layer_b), key=order.index)
    return f"via {low}-{high}"


def node_place(name):
    match = NODE.match(name)
    if not match:
        raise DeckError(f"unread node name {name}")
    return match.group(1), int(match.group(2)) / DBU, int(match.group(3)) / DBU


def unit_of(instance, partition):
    if instance.startswith(partition):
        return "partition"
    if instance.startswith("g_partition["):
        return "register slices"
    if instance.startswith("clkbuf") or instance.startswith("clockgate"):
        return "clock tree"
    if instance.startswith("spare_"):
        return "spare cells"
    if instance.startswith("DECAP_"):
        return "decap cells"
    head = instance.split(".")[0]
    if head.startswith("u_") and "." in instance:
        return head[2:]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("deck", help="write_pg_spice's deck of one supply net")
    parser.add_argument("--check-drop-mv", type=float, required=True,
                        help="worst drop of the same net from the drop check, which the solution must give again")
    parser.add_argument("--window", type=float, default=350.0, help="half width of the window around the worst cell, um")
    parser.add_argument("--partition", default="u_canceller_")
    parser.add_argument("--strip-top", type=float, default=405.0,
                        help="top of the strip's own grid, um; wires above it lie over the partitions or their pins")
    parser.add_argument("--map", help="CSV of x, y, drop in mV of each cell pin, for the picture")
    args = parser.parse_args()

    resistors, sinks, sources = read_deck(args.deck)
    names, volts, (a, b, ohms) = solve(resistors, sinks, sources)
    supply = sources[0][1]
    index = {name: i for name, i in names.items()}
    sink_nodes = np.array([index[node] for node, _, _ in sinks])
    drops = np.abs(volts[sink_nodes] - supply)
    worst = int(np.argmax(drops))
    worst_mv = drops[worst] * 1000
    if abs(worst_mv - args.check_drop_mv) > 0.1:
        print(f"FAIL: the solution's worst drop {worst_mv:.2f} mV is not the check's {args.check_drop_mv:.2f} mV")
        return 1

    # From the worst cell up the steepest rise in supply to a tap
    neighbours = defaultdict(list)
    for i, (x, y, r) in enumerate(zip(a, b, ohms)):
        neighbours[x].append((y, r))
        neighbours[y].append((x, r))
    sources_at = {index[node] for node, _ in sources}
    toward_supply = 1.0 if supply > 0 else -1.0
    node = int(sink_nodes[worst])
    path = [node]
    while node not in sources_at:
        best = max(neighbours[node], key=lambda item: toward_supply * volts[item[0]])
        if toward_supply * (volts[best[0]] - volts[node]) <= 0:
            print(f"FAIL: no rise in supply from node {node}")
            return 1
        node = best[0]
        path.append(node)
    reverse = {i: name for name, i in names.items()}
    tap_y = node_place(reverse[path[-1]])[2]
    parts = defaultdict(lambda: [0.0, 0.0, 0])
    legs = []
    for low, high in zip(path, path[1:]):
        layer_a, xa, ya = node_place(reverse[low])
        layer_b, xb, yb = node_place(reverse[high])
        part = part_of(layer_a, layer_b, ya, yb, tap_y, args.strip_top)
        step = abs(volts[high] - volts[low]) * 1000
        parts[part][0] += step
        parts[part][1] += abs(xa - xb) + abs(ya - yb)
        parts[part][2] += 1
        if legs and legs[-1][0] == part:
            legs[-1][2] = (xb, yb)
            legs[-1][3] += step
        else:
            legs.append([part, (xa, ya), (xb, yb), step])

    worst_node = reverse[int(sink_nodes[worst])]
    _, wx, wy = node_place(worst_node)
    tap_layer, tx, ty = node_place(reverse[path[-1]])
    print(f"net of {args.deck}: {len(resistors)} resistors, {len(sinks)} sinks, {len(sources)} source nodes")
    print(f"FIGURE worst_drop_mv {worst_mv:.2f} at {sinks[worst][2]} ({wx:.1f}, {wy:.1f}) um, "
          f"check's figure {args.check_drop_mv:.2f} mV")
    print(f"path to the tap at ({tx:.1f}, {ty:.1f}) um on {tap_layer}: {len(path) - 1} resistors")
    print()
    print("drop by part along the path")
    print(f"{'part':<28}{'mV':>8}{'share':>8}{'length um':>12}{'pieces':>8}")
    for part, (millivolts, length, pieces) in sorted(parts.items(), key=lambda item: -item[1][0]):
        print(f"{part:<28}{millivolts:>8.2f}{100 * millivolts / worst_mv:>7.1f}%{length:>12.1f}{pieces:>8}")
    print(f"{'total':<28}{sum(p[0] for p in parts.values()):>8.2f}")
    print()
    print("legs of the path, from the worst cell")
    for part, start, end, millivolts in legs:
        if millivolts < 0.05:
            continue
        print(f"  {part:<26} ({start[0]:7.1f}, {start[1]:6.1f}) to ({end[0]:7.1f}, {end[1]:6.1f})  {millivolts:6.2f} mV")

    # Current into the strip from above, across its top, by 500 um of width
    into_strip = defaultdict(float)
    for low, high, r in zip(a, b, ohms):
        _, xl, yl = node_place(reverse[low])
        _, xh, yh = node_place(reverse[high])
        if (yl - args.strip_top) * (yh - args.strip_top) >= 0:
            continue
        downward = (volts[low] - volts[high]) / r if yl > yh else (volts[high] - volts[low]) / r
        into_strip[int(min(xl, xh) // 500) * 500] += downward * toward_supply
    print()
    print(f"current into the strip across y = {args.strip_top:.0f} um, by 500 um of width (mA)")
    print("  " + "  ".join(f"{x:>5}" for x in sorted(into_strip)))
    print("  " + "  ".join(f"{1000 * into_strip[x]:5.1f}" for x in sorted(into_strip)))

    # Power by unit in a window around the worst cell, unnamed cells taking the nearest named unit
    places = np.array([node_place(node)[1:] for node, _, _ in sinks])
    watts = np.array([abs(amperes) * abs(supply if supply else 1.2) for _, amperes, _ in sinks])
    instances = [instance or "" for _, _, instance in sinks]
    cell_power = defaultdict(float)
    for instance, power in zip(instances, watts):
        cell_power[instance] += power
    units = [unit_of(instance, args.partition) for instance in instances]
    named = [i for i, unit in enumerate(units) if unit]
    tree = cKDTree(places[named])
    _, nearest = tree.query(places)
    units = [unit or units[named[j]] for unit, j in zip(units, nearest)]
    total = watts.sum()
    inside = np.abs(places[:, 0] - wx) <= args.window
    strip = np.array([unit != "partition" for unit in units])
    by_unit = defaultdict(float)
    for unit, power, keep in zip(units, watts, inside & strip):
        if keep:
            by_unit[unit] += power
    window_power = sum(by_unit.values())
    strip_power = watts[strip].sum()
    strip_width = places[strip, 0].max() - places[strip, 0].min()
    print()
    print(f"power: {total * 1000:.2f} mW in all, {strip_power * 1000:.2f} mW in the top's own cells "
          f"({strip_power * 1000 / strip_width * 1000:.2f} mW a mm of strip), partitions {(total - strip_power) * 1000:.2f} mW")
    print(f"window x {wx - args.window:.0f} to {wx + args.window:.0f} um of the strip: {window_power * 1000:.2f} mW "
          f"({window_power * 1000 / (2 * args.window) * 1000:.2f} mW a mm), "
          f"{100 * window_power / total:.1f}% of all")
    print(f"{'unit':<24}{'mW':>8}{'share of window':>17}{'share of all':>14}")
    for unit, power in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:<24}{power * 1000:>8.2f}{100 * power / window_power:>16.1f}%{100 * power / total:>13.1f}%")

    if args.map:
        with open(args.map, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["x_um", "y_um", "drop_mv", "power_uw"])
            for (x, y), drop, power in zip(places, drops, watts):
                writer.writerow([f"{x:.2f}", f"{y:.2f}", f"{drop * 1000:.3f}", f"{power * 1e6:.3f}"])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DeckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
