#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = ["chain", "clock", "length", "inverted", "first,", "last"]
ROW = re.compile(r"(\d+)\s+(\S+)\s+(\d+)\s+(yes|no)\s+(\S.*)")
SUMMARY = re.compile(r"scan_en tree: .*")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


def parse_report(path):
    # The layout flow's chain report: a header, a row for each chain and a
    # line on the scan enable tree. Any other line stops the check, so that a
    # change of format is never read as missing chains.
    chains = {}
    header_seen = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.split() == HEADER:
            header_seen = True
            continue
        row = ROW.fullmatch(text)
        if row and header_seen:
            index = int(row.group(1))
            if index in chains:
                fail(f"{path}:{number}: chain {index} is listed twice")
            chains[index] = {
                "clock": row.group(2),
                "length": int(row.group(3)),
                "inverted": int(row.group(4) == "yes"),
                "port": index,
            }
            continue
        if SUMMARY.fullmatch(text):
            continue
        fail(f"{path}:{number}: unparsed line: {text[:80]}")
    if not header_seen:
        fail(f"{path}: no header line")
    return chains


def count_listing(path):
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        counts[int(fields[0])] = counts.get(int(fields[0]), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("package")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--listing", help="chain and flop on each line, to count against the lengths")
    args = parser.parse_args()

    report = Path(args.report)
    if not report.is_file():
        fail(f"no chain report at {report}")
    chains = parse_report(report)

    missing = [index for index in range(args.chains) if index not in chains]
    extra = [index for index in chains if index >= args.chains]
    if missing:
        fail(f"{report}: chains missing: {' '.join(map(str, missing))}")
    if extra:
        fail(f"{report}: chains beyond {args.chains - 1}: {' '.join(map(str, extra))}")
    for index, chain in chains.items():
        if chain["length"] < 1:
            fail(f"{report}: chain {index} is empty")
    if args.listing:
        listing = Path(args.listing)
        if not listing.is_file():
            fail(f"no chain listing at {listing}")
        counts = count_listing(listing)
        for index, chain in chains.items():
            if counts.get(index, 0) != chain["length"]:
                fail(f"{listing}: chain {index} lists {counts.get(index, 0)} flops, the report {chain['length']}")
    ports = [chains[index]["port"] for index in range(args.chains)]
    if sorted(ports) != list(range(args.chains)):
        fail(f"{report}: chains do not use scan_out[0] to [{args.chains - 1}] once each")

    order = range(args.chains)
    lines = [
        "package scan_chains_pkg;",
        f"  localparam int CHAINS = {args.chains};",
        f"  localparam int LONGEST = {max(chains[i]['length'] for i in order)};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chains[i]['length']) for i in order)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chains[i]['inverted']) for i in order)}}};",
        f"  localparam int CHAIN_PORT [CHAINS] = '{{{', '.join(str(chains[i]['port']) for i in order)}}};",
        "endpackage",
        "",
    ]
    Path(args.package).write_text("\n".join(lines))
    total = sum(chains[i]["length"] for i in order)
    print(f"scan_chains: {args.chains} chains, {total} flops, "
          f"lengths {min(chains[i]['length'] for i in order)} to {max(chains[i]['length'] for i in order)}")


if __name__ == "__main__":
    main()
