#!/usr/bin/env python3
# ECO database with one bank's gate left out

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bank", type=int, required=True)
    args = parser.parse_args()

    gate = f"eco_hit_{args.bank}"
    with open(args.def_file) as text:
        lines = text.read().split("\n")

    # Find the nets on the gate's output and first input, in the NETS section
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    nets = {}
    name = None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            break
        head = re.match(r"\s*- (\S+)", line)
        if head:
            name = head.group(1)
            nets[name] = [index]
        elif line.strip().startswith("+") or line.strip() == ";":
            name = None
        elif name:
            nets[name].append(index)
    output = [net for net, rows in nets.items() if any(f"( {gate} Y )" in lines[row] for row in rows)]
    found = [net for net, rows in nets.items() if any(f"( {gate} A )" in lines[row] for row in rows)]
    if len(output) != 1 or len(found) != 1:
        sys.exit(f"eco_drop_gate: {gate} not found once in {args.def_file}")

    # Move the loads of the gate's output onto its input, so that the bank's hit bypasses it
    moved = []
    for row in nets[output[0]]:
        pins, plus, rest = lines[row].partition(" + ")
        moved += [pin for pin in re.findall(r"\( (\S+) (\S+) \)", pins) if pin[0] != gate]
        pins = re.sub(r" ?\( (?!" + gate + r" Y )\S+ \S+ \)", "", pins)
        lines[row] = pins + plus + rest
    pins, plus, rest = lines[nets[found[0]][0]].partition(" + ")
    pins += "".join(f" ( {inst} {pin} )" for inst, pin in moved)
    lines[nets[found[0]][0]] = pins + plus + rest
    with open(args.def_file, "w") as text:
        text.write("\n".join(lines))
    print(f"eco_drop_gate: moved {len(moved)} pins of {output[0]} onto {found[0]}, bypassing {gate}")


if __name__ == "__main__":
    main()
