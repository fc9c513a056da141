#!/usr/bin/env python3
"""Clock picture of a routed design: registers coloured by clock arrival, clock gates in red"""

import argparse

import klayout.db as db
import klayout.lay as lay

from unit_picture import read_def, read_sizes, save_picture

# Dark violet for the earliest bin to yellow for the latest
BIN_COLOURS = [0x440154, 0x482878, 0x3E4989, 0x31688E, 0x26828E, 0x1F9E89, 0x35B779, 0x6DCD59, 0xB4DE2C, 0xFDE725]


def read_table(path):
    registers = []
    gates = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if len(words) == 4 and words[0] == "register":
                registers.append((float(words[1]), float(words[2]), float(words[3])))
            elif len(words) == 3 and words[0] == "gate":
                gates.append((float(words[1]), float(words[2])))
            else:
                raise SystemExit(f"clock picture: {path}:{number}: unread line: {line.strip()}")
    if not registers:
        raise SystemExit(f"clock picture: {path} lists no register")
    return registers, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="written by flow/clock_picture.tcl")
    parser.add_argument("--low", type=float, required=True, help="arrival (ps) of the first colour's upper edge")
    parser.add_argument("--high", type=float, required=True, help="arrival (ps) of the last colour's lower edge")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.high <= args.low:
        raise SystemExit("clock picture: --high must lie above --low")

    sizes, blocks = read_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    registers, gates = read_table(args.table)

    view = lay.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    bin_layers = [layout.layer(number + 1, 0) for number in range(len(BIN_COLOURS))]
    gate_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    die_layer = layout.layer(103, 0)
    top.shapes(die_layer).insert(db.DBox(*die))
    for name, master, x, y, orient in components:
        if master in blocks:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))

    # Bins: below low, equal steps between low and high, above high
    step = (args.high - args.low) / (len(BIN_COLOURS) - 2)
    counts = [0] * len(BIN_COLOURS)
    for x, y, arrival in registers:
        if arrival < args.low:
            number = 0
        elif arrival >= args.high:
            number = len(BIN_COLOURS) - 1
        else:
            number = 1 + min(len(BIN_COLOURS) - 3, int((arrival - args.low) / step))
        counts[number] += 1
        top.shapes(bin_layers[number]).insert(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
    for x, y in gates:
        top.shapes(gate_layer).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))
    edges = [args.low + step * number for number in range(len(BIN_COLOURS) - 1)]
    print(f"clock picture: {len(registers)} registers, {len(gates)} clock gates")
    print(f"clock picture: below {edges[0]:.0f} ps: {counts[0]}")
    for number in range(1, len(BIN_COLOURS) - 1):
        print(f"clock picture: {edges[number - 1]:.0f} to {edges[number]:.0f} ps: {counts[number]}")
    print(f"clock picture: {edges[-1]:.0f} ps and later: {counts[-1]}")

    def colour_of(layer):
        if 1 <= layer <= len(BIN_COLOURS):
            return BIN_COLOURS[layer - 1]
        return {100: 0xFF0000, 101: 0xC8C8C8}.get(layer, 0x000000)

    save_picture(view, index, top, colour_of, die, args.width, args.out)
    print(f"clock picture: {args.out}")


if __name__ == "__main__":
    main()
