#!/usr/bin/env python3
"""Fold the layout's clock gate copies back onto their gates."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)
COPY = re.compile(r"^(.*)_split\d+$")
FOLD_BUFFER = "BUFx2_ASAP7_75t_L"
CHECK_GATE = "XOR2xp5_ASAP7_75t_L"
CHECK_PORT = "fold_enable_check"


def read_cells(text):
    cells = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip()] = (master, pins, match.start(), match.end())
    return cells


def verilog_net(net):
    return net + " " if net.startswith("\\") else net


def add_port(text, header, declaration, body=""):
    if CHECK_PORT in text:
        sys.exit(f"gate copies: {CHECK_PORT} is there already")
    if header not in text:
        sys.exit(f"gate copies: no '{header.strip()}' to add the check port to")
    text = text.replace(header, header + f"{CHECK_PORT}, ", 1)
    return re.sub(r"\nendmodule\s*$", "\n" + declaration + body + "endmodule\n", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist, rewritten in place")
    parser.add_argument("reference", help="reference of the equivalence check, rewritten in place")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = read_cells(text)
    print(f"gate copies: {len(cells)} cells read")

    # Follow nets back through buffers, hold cells and pairs of inverters
    buffer_input = {}
    inverter_input = {}
    gate_output = {}
    for name, (master, pins, _, _) in cells.items():
        if re.match(r"(BUF|HB)", master) and "A" in pins and "Y" in pins:
            buffer_input[pins["Y"]] = pins["A"]
        elif master.startswith("INV") and "A" in pins and "Y" in pins:
            inverter_input[pins["Y"]] = pins["A"]
        elif master.startswith("ICG"):
            gate_output[pins["GCLK"]] = name

    def source(net):
        for _ in range(1000):
            if net in buffer_input:
                net = buffer_input[net]
            elif net in inverter_input and inverter_input[net] in inverter_input:
                net = inverter_input[inverter_input[net]]
            else:
                return net
        sys.exit(f"gate copies: buffer loop at {net}")

    def gate_of(name):
        match = COPY.match(name)
        return match.group(1) if match else name

    def clock_source(net):
        net = source(net)
        return "gate " + gate_of(gate_output[net]) if net in gate_output else "net " + net

    # Check that each copy takes its gate's clock and test enable
    # The enables are compared by the proof itself, through the check port below, because repair may have rebuilt
    # the logic in front of a copy.
    copies = sorted(name for name, cell in cells.items() if cell[0].startswith("ICG") and COPY.match(name))
    faults = 0
    for name in copies:
        pins = cells[name][1]
        gate = gate_of(name)
        if gate not in cells or not cells[gate][0].startswith("ICG"):
            print(f"gate copies: {name} has no gate {gate}")
            faults += 1
            continue
        gate_pins = cells[gate][1]
        if source(pins["SE"]) != source(gate_pins["SE"]):
            print(f"gate copies: {name} takes SE from {source(pins['SE'])}, its gate from {source(gate_pins['SE'])}")
            faults += 1
        if clock_source(pins["CLK"]) != clock_source(gate_pins["CLK"]):
            print(f"gate copies: {name} is clocked from {clock_source(pins['CLK'])}, "
                  f"its gate from {clock_source(gate_pins['CLK'])}")
            faults += 1
    if faults:
        sys.exit(f"gate copies: {faults} faults in {len(copies)} copies")
    if not copies:
        sys.exit("gate copies: none found")

    # Clock each copy's registers from its gate, and bring both enables out to a check port
    checks = ""
    for index, name in enumerate(sorted(copies, key=lambda copy: cells[copy][2], reverse=True)):
        _, pins, start, end = cells[name]
        gate_pins = cells[gate_of(name)][1]
        folded = f" {FOLD_BUFFER} {name} (.A({verilog_net(gate_pins['GCLK'])}),\n    .Y({verilog_net(pins['GCLK'])}));\n"
        text = text[:start] + folded + text[end:]
        checks += (f" {CHECK_GATE} {CHECK_PORT}_{index} (.A({verilog_net(pins['ENA'])}),\n"
                   f"    .B({verilog_net(gate_pins['ENA'])}),\n    .Y({CHECK_PORT}[{index}]));\n")
    width = len(copies)
    text = add_port(text, "module kudu_dde (", f" output [{width - 1}:0] {CHECK_PORT};\n", checks)
    open(args.netlist, "w").write(text)

    # The reference holds the check port at zero
    reference = open(args.reference).read()
    reference = add_port(reference, "module kudu_dde(", f"  output [{width - 1}:0] {CHECK_PORT};\n",
                         f"  assign {CHECK_PORT} = {width}'h0;\n")
    open(args.reference, "w").write(reference)
    print(f"gate copies: {width} copies take their gates' clock and test enable, and are folded onto their gates, "
          f"with their enables compared at {CHECK_PORT}")


if __name__ == "__main__":
    main()
