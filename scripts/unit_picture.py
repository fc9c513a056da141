#!/usr/bin/env python3
"""Unit picture of a placed design"""

import argparse
import gzip
import re

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [0xE6194B, 0x3CB44B, 0x4363D8, 0xF58231, 0x911EB4, 0x42D4F4, 0xBFEF45, 0xF032E6]


def read_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        content = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", content).groups()]
    components = []
    section = content[content.index("\nCOMPONENTS"):content.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    pins = []
    if "\nPINS" in content:
        section = content[content.index("\nPINS"):content.index("END PINS")]
        for match in re.finditer(r"- (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.S):
            pins.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
    return die, components, pins


def save_picture(view, index, top, colour_of, die, width, out):
    """Fill each layer of the view with the colour that colour_of gives its number (layer 103 is the die's outline,
    drawn hatched) and save the picture at the given width, with the die's aspect ratio"""
    view.cellview(index).cell = top
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        iterator.next()
        layer = properties.source_layer
        colour = colour_of(layer)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if layer != 103 else 1
        properties.transparent = False
        properties.width = 0
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(out, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="top-level instance names, coloured in order")
    parser.add_argument("--skip", nargs="*", default=["FILLER", "TAPCELL", "DECAP"], help="master prefixes left out")
    parser.add_argument("--mark", help="file of instance names drawn as large magenta squares over the rest")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    print(f"unit picture: {len(components)} components and {len(pins)} pins from {args.def_file}")

    # Lay out one layer for each unit, one for the rest, one for macros and one for pins
    view = lay.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    unit_layers = [layout.layer(index_ + 1, 0) for index_ in range(len(args.units))]
    other_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    pin_layer = layout.layer(102, 0)
    die_layer = layout.layer(103, 0)
    mark_layer = layout.layer(104, 0)
    top.shapes(die_layer).insert(db.DBox(*die))
    marked = set()
    if args.mark:
        with open(args.mark) as names:
            marked = {line.strip().replace("\\", "") for line in names if line.strip()}

    counts = [0] * len(args.units)
    for name, master, x, y, orient in components:
        if any(master.startswith(prefix) for prefix in args.skip) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master in blocks:
            top.shapes(macro_layer).insert(box)
            continue
        layer = other_layer
        plain = name.replace("\\", "")
        if plain in marked:
            top.shapes(mark_layer).insert(db.DBox(x - 2.5, y - 2.5, x + 2.5, y + 2.5))
            marked.discard(plain)
        for position, unit in enumerate(args.units):
            if plain.startswith(unit + ".") or plain.startswith(unit + "["):
                layer = unit_layers[position]
                counts[position] += 1
                break
        top.shapes(layer).insert(box)
    for name, x, y in pins:
        top.shapes(pin_layer).insert(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
    for unit, count in zip(args.units, counts):
        print(f"unit picture: {unit} {count} cells")
    if marked:
        raise SystemExit(f"unit picture: {len(marked)} marked cells not found, such as {sorted(marked)[0]}")

    # Colour the layers and draw the picture
    def colour_of(layer):
        if 1 <= layer <= len(args.units):
            return UNIT_COLOURS[(layer - 1) % len(UNIT_COLOURS)]
        return {100: 0xA0A0A0, 101: 0x404040, 102: 0xFF0000, 104: 0xFF00FF}.get(layer, 0x000000)

    save_picture(view, index, top, colour_of, die, args.width, args.out)
    print(f"unit picture: {args.out}")


if __name__ == "__main__":
    main()
