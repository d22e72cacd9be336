#!/usr/bin/env python3
import re

from planted import argument, built_file, fail, replace

path = built_file(argument("build/flow/detpost_placed.def"))
text = path.read_text()
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# det_valid moves from the east edge to the same place on the west edge.
pin = re.search(r"\n\s*-\s+det_valid\s+\+\s+NET.*?(FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.S)
if not pin:
    fail(f"no placed pin det_valid in {path}")
x = int(pin.group(2))
if abs(x - die[2]) > 1000:
    fail(f"det_valid is not on the east edge (x {x})")
west = die[0] + die[2] - x
replace(path, text[:pin.start(2)] + str(west) + text[pin.end(2):])
print(f"pin_west: det_valid moved from x {x} to x {west}")
