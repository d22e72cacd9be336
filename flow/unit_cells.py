#!/usr/bin/env python3
"""Count the cells of a flat netlist by the top-level unit in their names."""
import collections
import re
import sys

UNITS = ["u_clkrst", "u_ring", "u_ctrl", "u_ingress", "u_records", "u_sorter", "u_merge",
         "u_buf_a", "u_buf_b", "u_decode", "u_nms", "u_kept", "u_egress"]
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def main(path):
    cells = collections.Counter()
    registers = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.group(1), match.group(2).lstrip("\\")
            unit = name.split(".", 1)[0] if "." in name else "top"
            unit = unit if unit in UNITS else "top"
            cells[unit] += 1
            if master.startswith(("DFF", "SDF")):
                registers[unit] += 1
    print(f"{'unit':<10} {'cells':>8} {'registers':>10}")
    for unit in UNITS + ["top"]:
        print(f"{unit:<10} {cells[unit]:>8} {registers[unit]:>10}")
    print(f"{'total':<10} {sum(cells.values()):>8} {sum(registers.values()):>10}")


if __name__ == "__main__":
    main(sys.argv[1])
