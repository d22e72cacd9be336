#!/usr/bin/env python3
import re

from planted import argument, built_file, fail, replace

import sys

path = built_file(argument("build/checks/scan/detpost_stitched.v"))
listing = built_file(sys.argv[2] if len(sys.argv) > 2 else "build/flow/results/asap7/detpost/base/scan_chains.tsv")

# The middle flop of chain 3 takes its scan input from its own D net.
chain = [line.split("\t")[1] for line in listing.read_text().splitlines() if line.startswith("3\t")]
if len(chain) < 100:
    fail(f"chain 3 has {len(chain)} flops in {listing}")
position = len(chain) // 2
flop = chain[position].replace("\\", "")

text = path.read_text()
instance = re.search(re.escape("\\" + flop + " ") + r"\s*\((.*?)\);", text, re.S)
if not instance:
    fail(f"{flop} not found in {path}")
ports = instance.group(1)
data = re.search(r"\.D\((.*?)\)", ports)
scan = re.search(r"\.SI\((.*?)\)", ports)
if not data or not scan:
    fail(f"{flop} has no D or SI connection")
ports = ports[:scan.start(1)] + data.group(1) + ports[scan.end(1):]
replace(path, text[:instance.start(1)] + ports + text[instance.end(1):])
print(f"scan_si_on_d: chain 3 flop {position + 1} ({flop}) scans in its D net {data.group(1).strip()}")
