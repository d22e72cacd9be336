#!/usr/bin/env python3
"""Worst setup slack and near endpoints by path class, from flow/report_classes.tcl."""
import argparse
import sys
from pathlib import Path

from timing_paths import CLASSES, path_class


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="slack, start and end of each endpoint")
    parser.add_argument("--near", type=float, default=50.0, help="ps of slack counted as near")
    args = parser.parse_args()
    lines = Path(args.report).read_text().splitlines()
    if not lines or lines[0] != "slack_ps\tstart\tend":
        sys.exit(f"timing_classes: {args.report} is not a report of flow/report_classes.tcl")
    worst = {}
    near = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"timing_classes: {args.report}:{number}: row not understood")
        slack = float(fields[0])
        name = path_class(fields[1], fields[2])
        worst[name] = min(worst.get(name, slack), slack)
        near[name] = near.get(name, 0) + (slack < args.near)
    if not worst:
        sys.exit(f"timing_classes: {args.report} has no endpoints")
    print(f"{'class':40s} {'worst ps':>9s} {'under ' + str(int(args.near)) + ' ps':>12s}")
    for name in CLASSES + sorted(set(worst) - set(CLASSES)):
        if name in worst:
            print(f"{name:40s} {worst[name]:+9.1f} {near[name]:12d}")


if __name__ == "__main__":
    main()
