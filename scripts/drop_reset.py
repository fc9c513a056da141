#!/usr/bin/env python3
# Copy of an RTL file with one register's reset removed

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of an RTL file without the reset of one register.")
    parser.add_argument("--file", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    with open(args.file) as source:
        lines = source.readlines()

    # Find the register's assignments inside reset branches
    kept = []
    removed = []
    reset_indent = None
    for number, line in enumerate(lines, 1):
        indent = len(line) - len(line.lstrip())
        if reset_indent is None and re.match(r"\s*if\s*\(\s*!\s*rst_n\s*\)\s*begin", line):
            reset_indent = indent
        elif reset_indent is not None and indent == reset_indent and line.lstrip().startswith("end"):
            reset_indent = None
        elif reset_indent is not None and re.match(rf"\s*{re.escape(args.register)}\s*<=", line):
            removed.append((number, line.strip()))
            continue
        kept.append(line)

    if len(removed) != 1:
        print(f"drop reset: {len(removed)} reset assignments of {args.register} in {args.file}, expected 1",
              file=sys.stderr)
        return 1
    os.makedirs(args.out_dir, exist_ok=True)
    out = os.path.join(args.out_dir, os.path.basename(args.file))
    with open(out, "w") as copy:
        copy.writelines(kept)
    number, text = removed[0]
    print(f"drop reset: {args.file}:{number} '{text}' removed in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
