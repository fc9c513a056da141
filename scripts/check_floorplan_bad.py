#!/usr/bin/env python3
"""Floorplan check against bad copies of a DEF."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

import check_floorplan

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")
PIN_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pin_table.py")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LVT_SUFFIX = re.compile(r"_ASAP7_75t_L$")


def scan(path):
    found = {"pins": {}, "components": []}
    section = None
    pin = None
    with open(path) as lines:
        for number, line in enumerate(lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
                section = words[0]
                found[section] = number
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                found[f"END {section}"] = number
                section = None
                if "END COMPONENTS" in found and "END PINS" in found:
                    break
            elif section == "PINS":
                if words[0] == "-":
                    pin = found["pins"].setdefault(words[1], {})
                elif words[:2] == ["+", "LAYER"] and "layer" not in pin:
                    pin["layer"] = (number, line)
                if "PLACED" in words or "FIXED" in words:
                    pin["place"] = (number, line)
            elif section == "COMPONENTS":
                if words[0] != "-" or words[-1] != ";":
                    raise ValueError(f"{path}:{number + 1}: a component statement that is not on one line")
                location = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                found["components"].append((number, words[1], words[2], location.groups() if location else None))
    for key in ("COMPONENTS", "END COMPONENTS", "PINS", "END PINS"):
        if key not in found:
            raise ValueError(f"{path}: no {key} line")
    return found


def write_copy(source, target, changes):
    with open(source) as lines, open(target, "w") as copy:
        for number, line in enumerate(lines):
            copy.write(changes[number](line) if number in changes else line)


def run_check(def_file, arguments, pin_table=None):
    command = [sys.executable, CHECK, "--def", def_file, "--config", arguments.config, "--lef", *arguments.lef,
               "--spec", arguments.spec, "--rtl", arguments.rtl]
    if pin_table:
        command += ["--pin-table", pin_table]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = dict(re.findall(r"^FAIL ([^:]+): (.*)$", result.stdout, re.MULTILINE))
    return result.returncode, failed, result.stdout + result.stderr


def swap_lef_pins(source, target, first, second):
    text = open(source).read()
    pattern = r"(  PIN {}\n.*?  END {}\n)"
    blocks = [re.search(pattern.format(re.escape(name), re.escape(name)), text, re.DOTALL) for name in (first, second)]
    if not all(blocks):
        raise ValueError(f"{source} has no pin {first} or {second}")
    shapes = [re.search(r"    PORT\n.*?    END\n", block.group(1), re.DOTALL).group(0) for block in blocks]
    swapped = {first: blocks[0].group(1).replace(shapes[0], shapes[1]),
               second: blocks[1].group(1).replace(shapes[1], shapes[0])}
    for name, block in zip((first, second), blocks):
        text = text.replace(block.group(1), swapped[name])
    open(target, "w").write(text)


def replace_word(old, new):
    return lambda line: line.replace(f" {old} ", f" {new} ", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF that passes the check")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "specification.rst"),
                        help="specification, whose Pins section holds the frozen order")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "kudu_dde.sv"), help="top-level RTL, for the bus widths")
    parser.add_argument("--abstract", help="abstract of the block, whose pin table is also checked")
    parser.add_argument("--jobs", type=int, default=1, help="checks run at once")
    arguments = parser.parse_args()

    # Check the good DEF, with the pin table of the good abstract
    print(f"checking {arguments.def_file}", flush=True)
    good_table = None
    if arguments.abstract:
        good_table = os.path.join(tempfile.mkdtemp(prefix="check_floorplan_good_"), "pins.csv")
        tabulate = subprocess.run([sys.executable, PIN_TABLE, "--lef", arguments.abstract, "--out", good_table],
                                  capture_output=True, text=True)
        if tabulate.returncode:
            print(tabulate.stdout + tabulate.stderr)
            print("FAIL the pin table of the abstract was not written")
            return 1
    status, failed, output = run_check(arguments.def_file, arguments, good_table)
    if good_table:
        shutil.rmtree(os.path.dirname(good_table))
    good = status == 0 and not failed
    print(f"{'PASS' if good else 'FAIL'} good copy: " + ("accepted" if good else f"rejected by {', '.join(failed)}"),
          flush=True)
    utilization = re.search(r"^\S+ utilization: \S+ \((\d+) um2 of cells and (\d+) um2 of macros over (\d+) um2\)",
                            output, re.MULTILINE)
    if not utilization:
        print(output)
        print("FAIL the check printed no utilization for the good copy")
        return 1

    settings = check_floorplan.read_config(arguments.config)
    masters = check_floorplan.read_lef(arguments.lef)
    found = scan(arguments.def_file)
    pins = found["pins"]
    components = found["components"]
    cases = {}

    # Swap two south pins
    first, second = pins["egress_tdata[10]"]["place"], pins["egress_tdata[11]"]["place"]
    cases["swapped south pins"] = ("fabric order", "egress_tdata[10] and [11]",
                                   {first[0]: lambda line: second[1], second[0]: lambda line: first[1]})

    # Move a south pin onto a west-edge layer
    layer_line = pins["egress_tdata[12]"]["layer"][0]
    layer = settings["IO_PLACER_H"].split()[0]
    cases["south pin on a wrong layer"] = ("south layers", f"egress_tdata[12] on {layer}",
                                           {layer_line: lambda line: re.sub(r"LAYER \S+", f"LAYER {layer}", line)})

    # Turn a macro by 90 degrees
    macro = next(entry for entry in components if masters[entry[2]]["class"].startswith("BLOCK"))
    cases["macro turned R90"] = ("macro orientation", macro[1].replace("\\", ""),
                                 {macro[0]: lambda line: re.sub(r" F?[NSEW] ;", " W ;", line)})

    # Swap LVT cells to SLVT until the share is half a point over the limit
    functional = [entry for entry in components
                  if not masters[entry[2]]["class"].startswith("BLOCK") and not check_floorplan.physical_only(
                      entry[2], masters[entry[2]])]
    slvt = sum(1 for entry in functional if entry[2].endswith("_ASAP7_75t_SL"))
    needed = max(math.ceil((check_floorplan.SLVT_SHARE_LIMIT + 0.5) / 100 * len(functional)) - slvt, 1)
    twins = {entry[2]: LVT_SUFFIX.sub("_ASAP7_75t_SL", entry[2]) for entry in functional if LVT_SUFFIX.search(entry[2])}
    lvt = [entry for entry in functional if twins.get(entry[2]) in masters]
    if needed > len(lvt):
        print(f"FAIL only {len(lvt)} LVT cells to swap, {needed} needed")
        return 1
    swaps = {entry[0]: replace_word(entry[2], twins[entry[2]]) for entry in lvt[::len(lvt) // needed][:needed]}
    cases["SLVT over the limit"] = ("SLVT share", f"{len(swaps)} of {len(functional)} cells swapped", swaps)

    # Add copies of the largest cell until utilization is half a point over the target
    cell_area, macro_area, core_area = (float(value) for value in utilization.groups())
    target = float(settings["CORE_UTILIZATION"]) + 0.5
    largest = max(functional, key=lambda entry: masters[entry[2]]["width"] * masters[entry[2]]["height"])
    missing = target / 100 * core_area - cell_area - macro_area
    count = max(math.ceil(missing / (masters[largest[2]]["width"] * masters[largest[2]]["height"])), 1)
    x, y = largest[3]
    extra = "".join(f"    - extra_cell_{index} {largest[2]} + PLACED ( {x} {y} ) N ;\n" for index in range(count))
    cases["utilization over the target"] = ("utilization", f"{count} copies of {largest[2]} added", {
        found["COMPONENTS"]: lambda line: f"COMPONENTS {len(components) + count} ;\n",
        found["END COMPONENTS"]: lambda line: extra + line})

    # Drop a component but keep the declared count
    cases["component dropped"] = ("read", components[0][1].replace("\\", ""), {components[0][0]: lambda line: ""})

    # Write the bad copies and check them
    with tempfile.TemporaryDirectory(prefix="check_floorplan_bad_") as folder:
        copies = {}
        tables = {}
        for index, (name, (check, detail, changes)) in enumerate(cases.items()):
            copies[name] = os.path.join(folder, f"bad_{index}.def")
            print(f"writing {name}: {detail}", flush=True)
            write_copy(arguments.def_file, copies[name], changes)

        # Swap two bus bits in a copy of the abstract and tabulate it
        if arguments.abstract:
            name = "swapped bits in the pin table"
            bad_abstract = os.path.join(folder, "bad.lef")
            tables[name] = os.path.join(folder, "bad_pins.csv")
            print(f"writing {name}: descriptor_tdata[40] and [41] swapped in the abstract", flush=True)
            swap_lef_pins(arguments.abstract, bad_abstract, "descriptor_tdata[40]", "descriptor_tdata[41]")
            tabulate = subprocess.run([sys.executable, PIN_TABLE, "--lef", bad_abstract, "--out", tables[name]],
                                      capture_output=True, text=True)
            if tabulate.returncode:
                print(tabulate.stdout + tabulate.stderr)
                print("FAIL the pin table of the bad abstract was not written")
                return 1
            cases[name] = ("pin table order", "descriptor_tdata[40] and [41]", {})
            copies[name] = arguments.def_file
        with ThreadPoolExecutor(max_workers=max(arguments.jobs, 1)) as pool:
            results = dict(zip(cases, pool.map(lambda name: run_check(copies[name], arguments, tables.get(name)),
                                               cases)))

    passed = 1 if good else 0
    for name, (check, detail, changes) in cases.items():
        status, failed, output = results[name]
        rejected = status != 0 and check in failed
        passed += rejected
        others = [other for other in failed if other != check]
        verdict = f"rejected by {check} ({failed[check]})" if rejected else f"not rejected by {check} (exit {status})"
        print(f"{'PASS' if rejected else 'FAIL'} {name}: {verdict}" + (f", also {', '.join(others)}" if others else ""),
              flush=True)
        if not rejected:
            print(output)
    total = len(cases) + 1
    print(f"{passed} passed, {total - passed} failed")
    return 0 if passed == total else 1


if __name__ == "__main__":
    sys.exit(main())
