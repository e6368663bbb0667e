"""A level's hand-off GDS: one top cell of the level's name, density fill on every filled layer, and
each hardened block placed as often as the level has it, with the block's own layout and fill."""

import argparse
import struct
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22


def fill_faults(layout, cell, layers):
    faults = []
    for number in layers:
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None or cell.begin_shapes_rec(index).at_end():
            faults.append(f"{cell.name} has no fill on {number}/{FILL_DATATYPE}")
        elif layout.cell(f"{cell.name}_fill_{number}_large") is None and layout.cell(f"{cell.name}_fill_{number}_small") is None:
            faults.append(f"{cell.name} has no fill cell of its own on layer {number}")
    return faults


def stamp_dates(source, target, epoch):
    """Copies a GDS with every library and cell date set to one time, so that the copy of one
    commit is the same file however often it is built. Returns the count of headers set."""
    data = bytearray(open(source, "rb").read())
    moment = time.gmtime(epoch)
    fields = [moment.tm_year, moment.tm_mon, moment.tm_mday, moment.tm_hour, moment.tm_min, moment.tm_sec] * 2
    libraries = 0
    cells = 0
    ended = False
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            sys.exit(f"FAIL {source}: record of {length} bytes at offset {offset}")
        # BGNLIB and BGNSTR hold the modification and access times as twelve 2-byte integers
        if kind in (0x0102, 0x0502):
            if length != 28:
                sys.exit(f"FAIL {source}: date record of {length} bytes at offset {offset}")
            struct.pack_into(">12h", data, offset + 4, *fields)
            libraries += kind == 0x0102
            cells += kind == 0x0502
        offset += length
        if kind == 0x0400:
            ended = True
            break
    if not ended or offset > len(data):
        sys.exit(f"FAIL {source}: no end of library within its {len(data)} bytes")
    if libraries != 1 or cells == 0:
        sys.exit(f"FAIL {source}: {libraries} library headers and {cells} cell headers")
    open(target, "wb").write(data)
    return libraries + cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--fill-layers", required=True, help="GDS layer numbers that the level fills")
    parser.add_argument("--block", action="append", default=[], metavar="NAME:COUNT:GDS:LAYERS",
                        help="a hardened block, its instance count, its own GDS and the layers it fills")
    parser.add_argument("--copy", metavar="GDS", help="once every check passes, write the hand-off copy here")
    parser.add_argument("--date", type=int, help="the copy's library and cell dates, in seconds since 1970")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != [arguments.top]:
        faults.append(f"top cells {tops}, expected only {arguments.top}")
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"FAIL {arguments.gds}: no cell {arguments.top}")
    faults += fill_faults(layout, top, [int(number) for number in arguments.fill_layers.split(",")])

    for entry in arguments.block:
        name, count, block_gds, block_layers = entry.split(":")
        block = layout.cell(name)
        if block is None:
            faults.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        if placed != int(count):
            faults.append(f"{placed} instances of {name}, expected {count}")
        own = db.Layout()
        own.read(block_gds)
        if own.top_cell().bbox() != block.bbox():
            faults.append(f"{name} spans {block.bbox()} here and {own.top_cell().bbox()} in {block_gds}")
        faults += fill_faults(layout, block, [int(number) for number in block_layers.split(",")])

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {arguments.gds}: {len(faults)} faults")
        return 1
    blocks = ", ".join(entry.split(":")[0] + " x" + entry.split(":")[1] for entry in arguments.block)
    print(f"PASS {arguments.gds}: top cell {arguments.top}, fill on {arguments.fill_layers}{', ' + blocks if blocks else ''}")
    if arguments.copy:
        if arguments.date is None:
            sys.exit("FAIL --copy needs --date")
        headers = stamp_dates(arguments.gds, arguments.copy, arguments.date)
        print(f"{arguments.copy}: {headers} library and cell headers dated {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(arguments.date))} UTC")
    return 0


if __name__ == "__main__":
    sys.exit(main())
