#!/usr/bin/env python3
# Scan chains of a gate netlist

import argparse
import re
import sys

from cell_models import read_liberty

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[][(){}.,;:=]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """Ports, instances and their single-bit connections of a flat netlist."""

    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.names = {}
        with open(path) as text:
            tokens = TOKEN.findall(strip_comments(text.read()))
        self.parse(tokens)

    def parse(self, tokens):
        position = 0

        def expression():
            nonlocal position
            if tokens[position] == "{":
                depth = 0
                while True:
                    depth += {"{": 1, "}": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        return None
            name = net_name(tokens[position])
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                name += "[" + tokens[position + 1] + "]"
                position += 3
            return name

        while position < len(tokens):
            word = tokens[position]
            if word in ("module", "wire", "endmodule"):
                while word != "endmodule" and tokens[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout"):
                position += 1
                width = 1
                if tokens[position] == "[":
                    width = abs(int(tokens[position + 1]) - int(tokens[position + 3])) + 1
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        self.ports[net_name(tokens[position])] = (word, width)
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                target = expression()
                position += 1
                source = expression()
                if target is not None:
                    self.instances[f"assign {target}"] = ("assign", {"Y": target, "A": source})
                position += 1
            else:
                cell = word
                name = net_name(tokens[position + 1])
                self.names[name] = tokens[position + 1]
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        net = None
                    else:
                        net = expression()
                    position += 1
                    if net is not None:
                        pins[pin] = net
                self.instances[name] = (cell, pins)
                position += 2


def find_drivers(netlist, directions):
    drivers = {}
    for port, (direction, width) in netlist.ports.items():
        if direction == "input":
            for net in port_bits(port, width):
                drivers[net] = ("port", net)
    for name, (cell, pins) in netlist.instances.items():
        outputs = directions.get(cell, {})
        for pin, net in pins.items():
            if cell == "assign" and pin == "Y" or outputs.get(pin) == "output":
                drivers[net] = (name, pin)
    return drivers


def port_bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def trace_chain(netlist, drivers, output):
    """Walk back from a scan output through buffers, inverters and scan flops to the first other driver."""
    flops = []
    seen = set()
    inverters = 0
    inversions = 0
    net = output
    while True:
        if net not in drivers:
            return flops, inverters, inversions, f"undriven net {net}"
        name, pin = drivers[net]
        if name == "port":
            return flops, inverters, inversions, pin
        cell, pins = netlist.instances[name]
        if cell == "assign" or re.match(r"(BUF|HB)", cell):
            net = pins.get("A")
        elif re.match(r"(INV|CKINV)", cell):
            inverters += 1
            inversions += 1
            net = pins.get("A")
        elif "SI" in pins and pin in ("Q", "QN"):
            if name in seen:
                return flops, inverters, inversions, f"loop through {name}"
            seen.add(name)
            flops.append(name)
            inversions += pin == "QN"
            net = pins["SI"]
        else:
            return flops, inverters, inversions, f"{cell} {name}"
        if net is None:
            return flops, inverters, inversions, f"open input of {name}"


def swap_links(path, netlist, first, second, out):
    """Write a copy of the netlist with the scan inputs of two flops exchanged."""
    with open(path) as text:
        content = text.read()
    links = []
    for name in (first, second):
        match = re.search(re.escape(netlist.names[name]) + r"\s*\((.*?)\);", content, flags=re.S)
        link = re.search(r"\.SI\(([^)]*)\)", match.group(1))
        links.append((match.start(1) + link.start(1), match.start(1) + link.end(1), link.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = links
    replacements = sorted([(first_start, first_end, second_net), (second_start, second_end, first_net)], reverse=True)
    for start, end, net in replacements:
        content = content[:start] + net + content[end:]
    with open(out, "w") as text:
        text.write(content)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their lengths.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, for the pin directions")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--table", help="table of chain lengths and polarities for the testbench")
    parser.add_argument("--swap", nargs=2, type=int, metavar="CHAIN",
                        help="write a copy with links of these two chains exchanged, instead of tracing")
    parser.add_argument("--out", help="netlist written by --swap")
    args = parser.parse_args()

    # Read the netlist and the pin directions
    netlist = Netlist(args.netlist)
    cells = {cell for cell, _ in netlist.instances.values()}
    directions = {}
    flop_cells = set()
    for path in args.liberty:
        for cell, data in read_liberty(path, cells).items():
            directions.setdefault(cell, {pin["name"]: pin["direction"] for pin in data["pins"]})
            if data["ff"]:
                flop_cells.add(cell)
    drivers = find_drivers(netlist, directions)
    print(f"scan chains: {len(netlist.instances)} instances in {args.netlist}")

    # Trace every chain from its output
    outputs = port_bits("scan_out", args.chains)
    chains = [trace_chain(netlist, drivers, output) for output in outputs]

    # Exchange the scan inputs of a flop a quarter into one chain and one three quarters into the other
    if args.swap:
        first, second = args.swap
        flop_a = chains[first][0][len(chains[first][0]) * 3 // 4]
        flop_b = chains[second][0][len(chains[second][0]) // 4]
        swap_links(args.netlist, netlist, flop_a, flop_b, args.out)
        print(f"scan chains: scan inputs of {flop_a} (chain {first}) and {flop_b} (chain {second}) exchanged in {args.out}")
        return 0

    # Report each chain
    faults = 0
    on_chain = set()
    for chain, (flops, inverters, inversions, source) in enumerate(chains):
        polarity = "inverted" if inversions % 2 else "true"
        print(f"chain {chain:2d}: {len(flops):5d} flops, {inverters} inverters, {polarity}, from {source}")
        if source != f"scan_in[{chain}]":
            print(f"chain {chain}: starts at {source}, not at scan_in[{chain}]")
            faults += 1
        for flop in flops:
            if flop in on_chain:
                print(f"chain {chain}: {flop} is on two chains")
                faults += 1
            on_chain.add(flop)

    # Every flop must sit on a chain
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if cell in flop_cells and "SI" in pins}
    plain_flops = [name for name, (cell, pins) in netlist.instances.items() if cell in flop_cells and "SI" not in pins]
    off_chain = sorted(scan_flops - on_chain)
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chain & scan_flops)}, off chains: {len(off_chain)}, "
          f"without scan: {len(plain_flops)}")
    for name in off_chain[:10]:
        print(f"  off chain: {name}")
    for name in plain_flops[:10]:
        print(f"  without scan: {name}")
    if off_chain or plain_flops:
        faults += 1

    # Write chain, length and polarity, one chain a line
    if args.table:
        with open(args.table, "w") as table:
            for chain, (flops, _, inversions, _) in enumerate(chains):
                table.write(f"{chain} {len(flops)} {inversions % 2}\n")
    print(f"scan chains: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
