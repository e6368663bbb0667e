"""GDS of a level's DEF, with the kit's own layouts of its cells and SRAMs."""

import os
import sys

import klayout.db as db


def main():
    environment = os.environ
    libraries = environment["CELL_GDS"].split() + environment["MACRO_GDS"].split() + environment.get("BLOCK_GDS", "").split()
    layouts = []
    for path in libraries:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = environment["LAYER_MAP"]
    # The reader takes relative LEF paths from the DEF's folder, so all are made absolute
    lefs = [environment["TECH_LEF"], environment["CELL_LEF"]] + environment["MACRO_LEFS"].split()
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_layouts = layouts
    config.produce_labels = True
    config.produce_pins = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    design = db.Layout()
    design.read(environment["IN"], options)
    top = design.top_cell()
    if top.name != environment["DESIGN"]:
        sys.exit(f"the DEF's top cell is {top.name}, not {environment['DESIGN']}")

    # Every instance must take its layout from a library. A cell built from its LEF alone would
    # pass here and be wrong on silicon.
    known = {cell.name for layout in layouts for cell in layout.each_cell()}
    used = {design.cell(index).name for index in top.each_child_cell()}
    vias = {name for name in used if name.startswith(config.via_cellname_prefix)}
    missing = sorted(used - known - vias)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout in {', '.join(libraries)}: {', '.join(missing[:10])}")

    # A hardened block's GDS holds the kit's cells and SRAMs too, which come over as copies named
    # CELL$N. Each copy that equals the kit's cell is replaced by it, so every cell stays one.
    for layout in layouts[len(libraries) - len(environment.get("BLOCK_GDS", "").split()):]:
        block = design.cell(layout.top_cell().name)
        if block is None:
            continue
        before = block.child_instances()
        merged = 0
        for index in list(block.each_child_cell()):
            copy = design.cell(index)
            original = design.cell(copy.name.split("$")[0])
            if "$" not in copy.name or original is None:
                continue
            if not db.LayoutDiff().compare(copy, original, db.LayoutDiff.Silent | db.LayoutDiff.SmartCellMapping):
                continue
            for parent in list(copy.each_parent_cell()):
                for instance in design.cell(parent).each_inst():
                    if instance.cell_index == copy.cell_index():
                        instance.cell_index = original.cell_index()
            if copy.parent_cells():
                sys.exit(f"{copy.name} is still placed after its merge into {original.name}")
            copy.prune_cell()
            merged += 1
        if block.child_instances() != before or block.child_instances() != layout.top_cell().child_instances():
            sys.exit(f"{block.name} has {block.child_instances()} instances after the merge, its GDS {layout.top_cell().child_instances()}")
        print(f"{block.name}: {merged} copies of the kit's cells merged, {before} instances kept")

    # Density fill, drawn apart from the design, goes into the top cell as it is
    if environment.get("FILL"):
        fill = db.Layout()
        fill.read(environment["FILL"])
        fill_top = fill.cell(top.name)
        if fill_top is None:
            sys.exit(f"{environment['FILL']} has no cell {top.name}")
        top.copy_tree(fill_top)

    # No build time in the library and cell headers: every date field is written as zero, so one
    # commit rebuilt gives the same bytes (the hand-off copy takes the commit's date instead)
    save = db.SaveLayoutOptions()
    save.set_format_from_filename(environment["OUT"])
    save.gds2_write_timestamps = False
    design.write(environment["OUT"], save)
    print(f"{environment['OUT']}: {len(used)} cells, {top.child_instances()} instances in {top.name}")


if __name__ == "__main__":
    main()
