#!/usr/bin/env python3
"""Floorplan and scan check of a placed or routed kudu_dde."""

import argparse
import re
import sys

SOUTH_STREAMS = [
    ("ingress_tdata", 512), ("ingress_tuser", 64), ("ingress_tlast", 0), ("ingress_tvalid", 0), ("ingress_tready", 0),
    ("egress_tdata", 512), ("egress_tuser", 64), ("egress_tlast", 0), ("egress_tvalid", 0), ("egress_tready", 0),
    ("descriptor_tdata", 128), ("descriptor_tvalid", 0), ("descriptor_tready", 0),
    ("verify_tdata", 32), ("verify_tvalid", 0), ("verify_tready", 0),
]
WEST_SOUTH_END = ["clk", "rst_n"]
WEST_RING = ["ring_clk", "ring_rst_n", "ring_in_data", "ring_in_frame", "ring_out_data", "ring_out_frame"]
WEST_SCAN = ["scan_en", "scan_mode", "scan_in", "scan_out"]
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
SLVT_SHARE_LIMIT = 25.0
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def physical_only(name, master):
    return bool(re.search(r"\b(SPACER|WELLTAP)\b", master["class"]) or re.match(r"(FILLER|DECAP|TAPCELL)", name))


def read_def(path):
    design = {"components": [], "pins": {}, "wired_layers": set(), "declared": {}, "read": {}}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
            design["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
            section = words[0]
            design["declared"][section] = int(words[1])
            design["read"][section] = 0
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            if statement:
                raise ValueError(f"{path}: {section} ends inside a statement")
            section = None
        elif section:
            statement.extend(words)
            if words[-1] == ";":
                if statement[0] != "-":
                    raise ValueError(f"{path}: {section} statement does not start with '-': {' '.join(statement[:6])}")
                record(design, section, statement)
                design["read"][section] += 1
                statement = []
    if section:
        raise ValueError(f"{path}: ends inside {section}")
    return design


def record(design, section, words):
    if section == "COMPONENTS":
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                design["components"].append({
                    "name": words[1], "master": words[2], "x": float(words[at + 2]), "y": float(words[at + 3]),
                    "orient": words[at + 5]})
                return
        design["components"].append({"name": words[1], "master": words[2], "x": None, "y": None, "orient": None})
    elif section == "PINS":
        pin = {"layer": None, "x": None, "y": None}
        if "LAYER" in words:
            pin["layer"] = words[words.index("LAYER") + 1]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                pin["x"] = float(words[at + 2])
                pin["y"] = float(words[at + 3])
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            return
        design["pins"][words[1]] = pin
    elif section == "NETS":
        for at, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                design["wired_layers"].add(words[at + 1])


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def bus_bits(base, width):
    if width == 0:
        return [base]
    return [f"{base}[{bit}]" for bit in range(width)]


def group_pins(pins, bases):
    names = []
    for name in pins:
        stem = name.split("[")[0]
        if stem in bases:
            names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design as DEF")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    arguments = parser.parse_args()

    print(f"reading {arguments.config}", flush=True)
    settings = read_config(arguments.config)
    print(f"reading {len(arguments.lef)} LEF files", flush=True)
    masters = read_lef(arguments.lef)
    print(f"reading {arguments.def_file}", flush=True)
    check = Checker()
    try:
        design = read_def(arguments.def_file)
        if "dbu" not in design or "die" not in design:
            raise ValueError(f"{arguments.def_file} has no UNITS or no DIEAREA")
    except ValueError as error:
        check.expect("read", False, str(error))
        print("1 failed", flush=True)
        return 1

    # Every statement that the DEF declares was read
    sections = ("COMPONENTS", "PINS", "NETS")
    complete = all(section in design["declared"] and design["read"][section] == design["declared"][section]
                   for section in sections)
    check.expect("read", complete, ", ".join(f"{design['read'].get(section, 0)} of "
                                             f"{design['declared'].get(section, 'no')} {section.lower()}"
                                             for section in sections))

    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = (value / dbu for value in design["die"])
    margin = float(settings["CORE_MARGIN"])
    core = (die_left + margin, die_bottom + margin, die_right - margin, die_top - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height

    # Outline
    ratio = core_width / core_height
    check.expect("outline", abs(ratio - 1 / float(settings["CORE_ASPECT_RATIO"])) < 0.02,
                 f"core {core_width:.2f} x {core_height:.2f} um, {ratio:.3f}:1, long edge south")

    # Utilization: standard cells without fill, decap or tap, plus macros, over the core
    cells = []
    macros = []
    functional = []
    cell_area = 0.0
    unplaced = 0
    unknown_masters = {}
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            unknown_masters.setdefault(component["master"], component["name"])
            continue
        if component["x"] is None:
            unplaced += 1
        component["width"] = master["width"]
        component["height"] = master["height"]
        if master["class"].startswith("BLOCK"):
            macros.append(component)
            continue
        cells.append(component)
        if not physical_only(component["master"], master):
            functional.append(component)
            cell_area += master["width"] * master["height"]
    missing = [f"{name} ({instance})" for name, instance in unknown_masters.items()]
    check.expect("masters", not missing, f"{len(masters)} in the LEF files" if not missing
                 else f"{len(missing)} masters in no LEF, such as {', '.join(missing[:4])}")
    macro_area = sum(macro["width"] * macro["height"] for macro in macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["CORE_UTILIZATION"])
    check.expect("placed", unplaced == 0,
                 f"{len(design['components'])} instances, {len(cells) - len(functional)} of them fill, decap or tap, "
                 f"{unplaced} unplaced")
    check.expect("utilization", utilization <= target,
                 f"{utilization:.1f}% ({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros "
                 f"over {core_area:.0f} um2), target {target:.0f}%")

    # Threshold flavours of the cells that utilization counts
    flavours = {}
    unknown = []
    for cell in functional:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell["master"])
        if match and match.group(1) in FLAVOURS:
            flavours[FLAVOURS[match.group(1)]] = flavours.get(FLAVOURS[match.group(1)], 0) + 1
        else:
            unknown.append(cell["master"])
    check.expect("flavours", bool(functional) and not unknown,
                 ", ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
                 + (f", {len(unknown)} of no known flavour, such as {unknown[0]}" if unknown else ""))
    share = 100.0 * flavours.get("SLVT", 0) / max(len(functional), 1)
    check.expect("SLVT share", share <= SLVT_SHARE_LIMIT,
                 f"{share:.1f}% of {len(functional)} cells without fill, decap or tap, limit {SLVT_SHARE_LIMIT:.0f}%")

    # Macros: count, orientation, inside the core, no overlaps
    check.expect("macro count", len(macros) == 34, f"{len(macros)} macros")
    for macro in macros:
        x, y = macro["x"] / dbu, macro["y"] / dbu
        macro["box"] = (x, y, x + macro["width"], y + macro["height"])
    turned = [f"{macro['name']} {macro['orient']}" for macro in macros if macro["orient"] not in MACRO_ORIENTATIONS]
    check.expect("macro orientation", not turned, "all R0 or MY" if not turned else ", ".join(turned[:4]))
    outside = [macro["name"] for macro in macros
               if macro["box"][0] < core[0] - 1e-3 or macro["box"][1] < core[1] - 1e-3
               or macro["box"][2] > core[2] + 1e-3 or macro["box"][3] > core[3] + 1e-3]
    check.expect("macros in core", not outside, "all inside" if not outside else ", ".join(outside[:4]))
    overlaps = []
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first]["box"], macros[second]["box"]
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                overlaps.append(f"{macros[first]['name']} and {macros[second]['name']}")
    check.expect("macro overlap", not overlaps, "none" if not overlaps else ", ".join(overlaps[:4]))

    # Keep-outs: no standard cell within the halo of a macro, fillers and taps included
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    zones = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
             for box in (macro["box"] for macro in macros)]
    intruders = []
    for cell in cells:
        if cell["x"] is None:
            continue
        x, y = cell["x"] / dbu, cell["y"] / dbu
        right, top = x + cell["width"], y + cell["height"]
        for zone in zones:
            if x < zone[2] - 1e-3 and zone[0] < right - 1e-3 and y < zone[3] - 1e-3 and zone[1] < top - 1e-3:
                intruders.append(cell["name"])
                break
    check.expect("keep-outs", not intruders,
                 f"no cell within {halo_x} x {halo_y} um of a macro" if not intruders
                 else f"{len(intruders)} cells inside, such as {intruders[0]}")

    # South edge: the streams in the fabric port's order, west to east, LSB first
    pins = design["pins"]
    south = [name for base, width in SOUTH_STREAMS for name in bus_bits(base, width)]
    missing = [name for name in south if name not in pins or pins[name]["x"] is None]
    check.expect("south pins", not missing, f"{len(south)} pins" if not missing else f"missing {missing[:4]}")
    if not missing:
        xs = [pins[name]["x"] / dbu for name in south]
        off_edge = [name for name in south if pins[name]["y"] / dbu > die_bottom + 0.5]
        check.expect("south side", not off_edge, "all on the south edge" if not off_edge else f"{off_edge[:4]}")
        disorder = [south[index] for index in range(1, len(south)) if xs[index] <= xs[index - 1]]
        check.expect("fabric order", not disorder,
                     "west to east, LSB first" if not disorder else f"out of order at {disorder[:4]}")
        gaps = [xs[index] - xs[index - 1] for index in range(1, len(xs))]
        pitch = float(settings["SOUTH_PIN_PITCH"])
        mean = (xs[-1] - xs[0]) / (len(xs) - 1)
        check.expect("south pitch", abs(mean - pitch) < 0.05 * pitch and min(gaps) > 0.75 * pitch,
                     f"mean {mean:.3f} um, least {min(gaps):.3f} um, planned {pitch} um")
        layers = {pins[name]["layer"] for name in south}
        allowed = set(settings["IO_PLACER_V"].split())
        check.expect("south layers", layers <= allowed, f"{sorted(layers)}, allowed {sorted(allowed)}")

    # West edge: clock and reset at the south end, ring at the north end, scan between
    west_groups = {"south end": group_pins(pins, WEST_SOUTH_END), "scan": group_pins(pins, WEST_SCAN),
                   "ring": group_pins(pins, WEST_RING)}
    west = [name for names in west_groups.values() for name in names]
    off_edge = [name for name in west if pins[name]["x"] is None or pins[name]["x"] / dbu > die_left + 0.5]
    check.expect("west side", len(west) == 72 and not off_edge,
                 f"{len(west)} pins on the west edge" if not off_edge else f"off the edge: {off_edge[:4]}")
    if not off_edge:
        spans = {group: (min(pins[name]["y"] for name in names) / dbu, max(pins[name]["y"] for name in names) / dbu)
                 for group, names in west_groups.items()}
        ordered = spans["south end"][1] < spans["scan"][0] and spans["scan"][1] < spans["ring"][0]
        check.expect("west order", ordered, ", ".join(f"{group} {low:.1f} to {high:.1f} um"
                                                      for group, (low, high) in spans.items()))
        layers = {pins[name]["layer"] for name in west}
        allowed = set(settings["IO_PLACER_H"].split())
        check.expect("west layers", layers <= allowed, f"{sorted(layers)}, allowed {sorted(allowed)}")

    # Routing layers: signals up to M7, M8 and M9 for supplies only
    lowest, highest = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    in_range = LAYER_ORDER.index(highest) <= LAYER_ORDER.index("M7") and LAYER_ORDER.index(lowest) >= 1
    check.expect("routing layers", in_range, f"signals on {lowest} to {highest}")
    high_wires = sorted(layer for layer in design["wired_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"))
    pin_layers = {pin["layer"] for pin in pins.values()}
    high_pins = sorted(layer for layer in pin_layers if layer in ("M8", "M9", "Pad"))
    check.expect("signal layers", not high_wires and not high_pins,
                 "no signal wire or pin above M7" if not (high_wires or high_pins)
                 else f"wires on {high_wires}, pins on {high_pins}")

    # Scan: every flop a scan flop, one scan port pair for each chain
    plain = [cell["name"] for cell in cells if re.match(r"(DFF|DHL|DLL)", cell["master"])]
    scan_flops = sum(1 for cell in cells if cell["master"].startswith("SDF"))
    check.expect("scan flops", not plain and scan_flops > 0,
                 f"{scan_flops} scan flops, {len(plain)} plain" + (f", such as {plain[0]}" if plain else ""))
    chains = int(settings["SCAN_CHAINS"])
    scan_in = len(group_pins(pins, ["scan_in"]))
    scan_out = len(group_pins(pins, ["scan_out"]))
    check.expect("scan ports", scan_in == chains and scan_out == chains,
                 f"{scan_in} scan_in and {scan_out} scan_out for {chains} chains")

    print(f"{check.failures} failed", flush=True)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
