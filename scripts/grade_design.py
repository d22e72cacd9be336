#!/usr/bin/env python3
"""Point the design file of the speed grade's copy at its files and its clock."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="the grade's copy, relative to the project root")
    parser.add_argument("--period-ns", type=float, required=True, help="period of core_clk")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    args = parser.parse_args()
    design_path = Path(args.copy) / "design.json"
    design = json.loads(design_path.read_text())

    # RTL
    sources = sorted(Path(args.copy, "rtl").glob("*.sv"))
    package = [path for path in sources if path.name == "detpost_pkg.sv"]
    if len(package) != 1:
        raise SystemExit(f"grade_design: no detpost_pkg.sv in {args.copy}/rtl")
    design["files"] = [str(path) for path in package + [p for p in sources if p not in package]]

    # CLOCK
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {design_path} has no single core_clk")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # CONSTRAINTS
    design["flow"]["sdc"] = [args.sdc]

    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: {design_path} names {len(design['files'])} RTL files, core_clk {args.period_ns} ns")


if __name__ == "__main__":
    main()
