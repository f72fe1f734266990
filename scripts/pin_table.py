#!/usr/bin/env python3
"""Write the pin table of a routed layout: its DEF's header, die area and PINS section, nothing else."""

import argparse
import re
import sys

HEADER = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the table is taken from, for its first line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    header = []
    pins = []
    section = False
    closed = False
    with open(args.def_file) as handle:
        for line in handle:
            if section:
                pins.append(line)
                if line.startswith("END PINS"):
                    closed = True
                    break
            elif line.startswith("PINS "):
                section = True
                pins.append(line)
            elif HEADER.match(line):
                header.append(line)

    if not closed:
        sys.exit(f"pin_table: no complete PINS section in {args.def_file}")
    if not any(line.startswith("DIEAREA ") for line in header):
        sys.exit(f"pin_table: no die area in {args.def_file}")
    declared = int(pins[0].split()[1])
    listed = sum(1 for line in pins if re.match(r"^\s+- \S+ \+ NET ", line))
    if listed != declared:
        sys.exit(f"pin_table: {args.def_file} declares {declared} pins and lists {listed}")

    with open(args.output, "w") as out:
        out.write(f"# pin table of {args.source}, written by scripts/pin_table.py; not to be edited\n")
        out.writelines(header)
        out.writelines(pins)
        out.write("END DESIGN\n")
    print(f"pin_table: {declared} pins of {args.def_file} in {args.output}")


if __name__ == "__main__":
    main()
