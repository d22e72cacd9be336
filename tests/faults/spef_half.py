#!/usr/bin/env python3
from planted import argument, built_file, fail, replace

path = built_file(argument("build/flow/check_route.spef"))
data = path.read_bytes()

# Cut at a net's start, so the file still reads and only the share falls.
cut = data.find(b"\n*D_NET", len(data) // 2) + 1
if cut <= 0:
    fail(f"no net after the middle of {path}")
replace(path, data[:cut])
print(f"spef_half: {path} keeps {data[:cut].count(b'*D_NET')} of {data.count(b'*D_NET')} nets")
