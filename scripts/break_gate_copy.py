#!/usr/bin/env python3
"""Rewire one clock gate copy of a routed netlist, as a bad input for the equivalence check."""

import argparse
import re
import sys

COPY = re.compile(r"^ (ICG\w+) (\\\S+_split1 ) ?\((.*?)\);\n", re.S | re.M)
GATE = re.compile(r"^ (ICG\w+) (\\\S+ |\S+) ?\((.*?)\);\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", choices=["ENA", "CLK"], required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    copy = COPY.search(text)
    if not copy:
        sys.exit("break: no gate copy found")

    # Take the enable of another gate, or its gated clock as the clock
    family = copy.group(2).strip()[:-len("_split1")]
    source = "ENA" if args.pin == "ENA" else "GCLK"
    for gate in GATE.finditer(text):
        if not gate.group(2).strip().startswith(family):
            other = re.search(rf"\.{source}\((.*?)\)", gate.group(3)).group(1)
            break
    else:
        sys.exit("break: no other gate found")

    body = re.sub(rf"\.{args.pin}\((.*?)\)", f".{args.pin}({other})", copy.group(3))
    text = text[:copy.start(3)] + body + text[copy.end(3):]
    open(args.output, "w").write(text)
    print(f"break: {args.pin} of {copy.group(2).strip()} now from {other.strip()}")


if __name__ == "__main__":
    main()
