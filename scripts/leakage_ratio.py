#!/usr/bin/env python3
"""Compare standard-cell leakage of two layouts at each corner."""
import argparse
import csv
import sys
from collections import defaultdict


def fail(message):
    print(f"leakage_ratio: FAIL {message}")
    sys.exit(1)


def read_table(path):
    flavours = defaultdict(float)
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no cells")
    corners = {row["corner"] for row in rows}
    if len(corners) != 1:
        fail(f"{path} mixes corners {sorted(corners)}")
    for row in rows:
        try:
            flavours[row["flavour"]] += float(row["leakage_mW"])
        except (KeyError, ValueError):
            fail(f"unreadable row in {path}: {row}")
    return corners.pop(), flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="pairs of tables: before, after")
    parser.add_argument("--limit", type=float, required=True, help="largest ratio in percent")
    args = parser.parse_args()
    if len(args.tables) % 2:
        fail("tables must come in pairs")

    failed = False
    for before_path, after_path in zip(args.tables[::2], args.tables[1::2]):
        corner, before = read_table(before_path)
        after_corner, after = read_table(after_path)
        if corner != after_corner:
            fail(f"{before_path} is at {corner}, {after_path} at {after_corner}")
        total_before = sum(before.values())
        total_after = sum(after.values())
        if total_before <= 0:
            fail(f"no leakage in {before_path}")
        ratio = 100.0 * total_after / total_before
        print(f"{corner}: standard cells {total_before:.4f} -> {total_after:.4f} mW ({ratio:.1f}%)")
        for flavour in sorted(set(before) | set(after)):
            print(f"  {flavour:<6} {before[flavour]:.4f} -> {after[flavour]:.4f} mW")
        if ratio > args.limit:
            print(f"leakage_ratio: FAIL {corner} leakage {ratio:.1f}% of the grade's, above {args.limit:g}%")
            failed = True
    if failed:
        sys.exit(1)
    print(f"leakage_ratio: PASS every corner at most {args.limit:g}% of the grade's")


if __name__ == "__main__":
    main()
