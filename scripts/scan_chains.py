#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = ["chain", "clock", "length", "inverted", "first,", "last"]
ROW = re.compile(r"(\d+)\s+(\S+)\s+(\d+)\s+(yes|no)\s+(\S.*)")
SUMMARY = re.compile(r"scan_en tree: .*")
DESIGN = "scan_shift_tb.dut"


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


def read_listing(path):
    # Each chain's flops in shift order, from scan_in to scan_out. The listing
    # escapes brackets as the layout database does, and the escapes are
    # dropped to give the netlist's name.
    flops = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].isdigit() or not fields[1]:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        flops.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("package")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--listing", required=True, help="chain and flop on each line, in shift order")
    parser.add_argument("--flops", required=True, help="module that reads each listed flop's QN")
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
    listing = Path(args.listing)
    if not listing.is_file():
        fail(f"no chain listing at {listing}")
    flops = read_listing(listing)
    for index, chain in chains.items():
        if len(flops.get(index, [])) != chain["length"]:
            fail(f"{listing}: chain {index} lists {len(flops.get(index, []))} flops, the report {chain['length']}")
    extra = [index for index in flops if index not in chains]
    if extra:
        fail(f"{listing}: chains not in the report: {' '.join(map(str, extra))}")
    ports = [chains[index]["port"] for index in range(args.chains)]
    if sorted(ports) != list(range(args.chains)):
        fail(f"{report}: chains do not use scan_out[0] to [{args.chains - 1}] once each")

    order = range(args.chains)
    starts = [sum(chains[i]["length"] for i in range(chain)) for chain in order]
    listed = [name for chain in order for name in flops[chain]]
    lines = [
        "package scan_chains_pkg;",
        f"  localparam int CHAINS = {args.chains};",
        f"  localparam int LONGEST = {max(chains[i]['length'] for i in order)};",
        f"  localparam int FLOPS = {len(listed)};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chains[i]['length']) for i in order)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chains[i]['inverted']) for i in order)}}};",
        f"  localparam int CHAIN_PORT [CHAINS] = '{{{', '.join(str(chains[i]['port']) for i in order)}}};",
        f"  localparam int CHAIN_START [CHAINS] = '{{{', '.join(map(str, starts))}}};",
        "  localparam string FLOP_NAME [FLOPS] = '{",
        ",\n".join(f'    "{name}"' for name in listed),
        "  };",
        "endpackage",
        "",
    ]
    Path(args.package).write_text("\n".join(lines))

    lines = [
        "module scan_flops (",
        "  output wire [scan_chains_pkg::FLOPS-1:0] flop_qn",
        ");",
    ]
    lines += [f"  assign flop_qn[{index}] = {DESIGN}.\\{name} .QN;"
              for index, name in enumerate(listed)]
    lines += ["endmodule", ""]
    Path(args.flops).write_text("\n".join(lines))
    total = sum(chains[i]["length"] for i in order)
    print(f"scan_chains: {args.chains} chains, {total} flops, "
          f"lengths {min(chains[i]['length'] for i in order)} to {max(chains[i]['length'] for i in order)}")


if __name__ == "__main__":
    main()
