#!/usr/bin/env python3
"""Write the signal pins of a DEF as a table: name, layer and the pin's box."""
import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not pins:
        sys.exit(f"pin_table: {args.def_file} has no units or no PINS section")
    scale = int(units.group(1))

    rows = []
    for entry in pins.group(1).split(";"):
        lines = entry.strip()
        header = PIN.match(lines.splitlines()[0]) if lines else None
        if not header or "SPECIAL" in lines:
            continue
        layers = LAYER.findall(lines)
        placed = PLACED.search(lines)
        if len(layers) != 1 or not placed or placed.group(4) != "N":
            sys.exit(f"pin_table: pin {header.group(1)} is not one box placed in N")
        layer, x0, y0, x1, y1 = layers[0]
        x, y = int(placed.group(2)), int(placed.group(3))
        box = [x + int(x0), y + int(y0), x + int(x1), y + int(y1)]
        rows.append([header.group(1), layer] + [f"{value / scale:.3f}" for value in box])

    with open(args.output, "w") as table:
        table.write(f"# Signal pins of {args.def_file}, written by scripts/pin_table.py.\n")
        table.write("# pin\tlayer\tx0\ty0\tx1\ty1 (um)\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"pin_table: {len(rows)} signal pins in {args.output}")


if __name__ == "__main__":
    main()
