"""Layers of a changed GDS against the released one: every layer that may not change must be equal."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="released GDS")
    parser.add_argument("--after", required=True, help="changed GDS")
    parser.add_argument("--may-change", required=True, help="GDS layer numbers whose every datatype may differ")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    layouts = []
    for path in (options.before, options.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        print(f"FAIL: top cells differ: {tops[0].name} and {tops[1].name}")
        sys.exit(1)

    store = db.DeepShapeStore()
    store.threads = options.threads
    may_change = {int(number) for number in options.may_change.split()}
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))

    misses = []
    for number, datatype in sorted(pairs):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(number, datatype)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        held = number not in may_change
        if difference.is_empty():
            print(f"{number}/{datatype}: equal")
        else:
            area = difference.area() / 1e6
            print(f"{number}/{datatype}: differs by {area:.3f} um2{' (held)' if held else ''}")
            if held:
                misses.append(f"{number}/{datatype}")
    print(f"FIGURE held_layers_changed {len(misses)}")
    if misses:
        print(f"FAIL: layers that may not change differ: {' '.join(misses)}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
