#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import fnmatch
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, wanted):
    """Pins, flops and other state groups of the wanted cells."""
    cells = {}
    cell = None
    group = []
    pin = None
    ff = None
    with open_text(path) as text:
        for line in text:
            line = line.strip()
            header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
            if header:
                kind, args = header.group(1), header.group(2).strip().strip('"')
                group.append(kind)
                if kind == "cell" and len(group) == 2:
                    name = args
                    cell = {"pins": [], "ff": [], "other": []} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and len(group) == 3:
                    if kind == "pin":
                        pin = {"name": args, "direction": None, "function": None}
                        cell["pins"].append(pin)
                    elif kind == "ff":
                        ff = {"states": [name.strip() for name in args.split(",")]}
                        cell["ff"].append(ff)
                    elif kind in ("latch", "statetable", "bus", "bundle"):
                        cell["other"].append(kind)
            for _ in range(re.sub(r'"[^"]*"', "", line).count("}")):
                closed = group.pop()
                if closed == "pin":
                    pin = None
                elif closed == "ff":
                    ff = None
            if header or "}" in line:
                continue
            if cell is None:
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if not attribute:
                continue
            key, value = attribute.groups()
            if pin is not None and len(group) == 3 and key in ("direction", "function"):
                pin[key] = value
            elif len(group) == 2 and key == "clock_gating_integrated_cell":
                cell["gate"] = value
            elif ff is not None and len(group) == 3:
                ff[key] = value
    return cells


def tokens(expression):
    for token in re.findall(r"[A-Za-z_]\w*|[01]|[!~*&+|^()']", expression):
        yield token


class Expression:
    """Liberty boolean expression to Verilog, with explicit parentheses."""

    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}'")
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_not()]
        while self.peek() not in (None, "+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_not())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_not(self):
        if self.peek() in ("!", "~"):
            self.take()
            return "~" + self.parse_not()
        result = self.parse_primary()
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result

    def parse_primary(self):
        token = self.take()
        if token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("missing ')'")
            return result
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}'")
        return token


def verilog(text):
    return Expression(text).parse()


def clock_gate_module(name, cell):
    """Latch-based clock gate: the enables pass while the clock is low."""
    names = {pin["name"] for pin in cell["pins"] if pin["direction"] in ("input", "output")}
    if cell["gate"] != "latch_posedge_precontrol" or names != {"CLK", "ENA", "SE", "GCLK"}:
        raise ValueError(f"{name} is a clock gate of a kind without a model ({cell['gate']}, pins {sorted(names)})")
    return (f"module {name} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg enable_latched;\n"
            "  always @(*) if (!CLK) enable_latched = ENA | SE;\n  assign GCLK = CLK & enable_latched;\nendmodule\n")


def cell_module(name, cell):
    if cell.get("gate"):
        return clock_gate_module(name, cell)
    if cell["other"]:
        raise ValueError(f"{name} has a {cell['other'][0]} group, which needs a model of its own")
    pins = [pin for pin in cell["pins"] if pin["direction"] in ("input", "output")]
    inputs = [pin["name"] for pin in pins if pin["direction"] == "input"]
    outputs = [pin for pin in pins if pin["direction"] == "output"]
    ports = [pin["name"] for pin in outputs] + inputs
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in outputs:
        lines.append(f"  output {pin['name']};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")

    # Flops update through nonblocking assignments, so a gated clock that arrives a few deltas late still samples
    # the value from before the edge.
    for ff in cell["ff"]:
        state, inverse = ff["states"]
        clock = ff["clocked_on"].strip()
        if "clear" in ff or "preset" in ff:
            raise ValueError(f"{name} has an asynchronous clear or preset")
        if re.fullmatch(r"[A-Za-z_]\w*", clock):
            edge = f"posedge {clock}"
        elif re.fullmatch(r"[!~]\s*[A-Za-z_]\w*", clock):
            edge = f"negedge {clock[1:].strip()}"
        else:
            raise ValueError(f"{name} is clocked on '{clock}'")
        lines.append(f"  reg {state};")
        used = " ".join([ff["next_state"]] + [pin["function"] or "" for pin in outputs])
        if re.search(rf"\b{inverse}\b", used):
            lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge}) {state} <= {verilog(ff['next_state'])};")

    for pin in outputs:
        if pin["function"] is None:
            raise ValueError(f"{name}.{pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {verilog(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def netlist_cells(paths):
    used = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    for path in paths:
        with open(path) as text:
            for match in pattern.finditer(text.read()):
                if match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
    return used


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as text:
            names.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells that netlists use, from Liberty.")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, plain or gzipped")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells need models")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog files whose modules are not written again")
    parser.add_argument("--empty", nargs="*", default=[], help="patterns of cells without pins, such as taps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Collect the cells to write
    used = netlist_cells(args.netlist)
    wanted = used - defined_modules(args.models)
    print(f"cell models: {len(used)} cells used, {len(used) - len(wanted)} from own models")

    # Read their Liberty
    cells = {}
    for path in args.liberty:
        for name, cell in read_liberty(path, wanted).items():
            cells.setdefault(name, cell)

    # Write one module for each
    missing = []
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(wanted):
            if name in cells:
                out.write(cell_module(name, cells[name]) + "\n")
            elif any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
                out.write(f"module {name} ();\nendmodule\n\n")
            else:
                missing.append(name)
    if missing:
        print(f"cell models: no Liberty for {' '.join(sorted(missing))}", file=sys.stderr)
        return 1
    print(f"cell models: {len(wanted)} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
