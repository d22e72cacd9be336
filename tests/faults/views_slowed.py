#!/usr/bin/env python3
import re
import sys

from planted import built_file, fail, replace

# Every delay and constraint table of a release's slow timing view grows by a
# quarter, as in a view written from the wrong corner, so that its minimum
# period of core_clk lies over the clock's period.
SCALE = 1.25
TABLE = re.compile(r"(values\s*\()([^;]*?)(\)\s*;)", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")

if len(sys.argv) != 2:
    fail("usage: views_slowed.py VIEWS")
path = built_file(f"{sys.argv[1]}/detpost_ss.lib")
text = path.read_text()
tables = 0


def slower(match):
    global tables
    tables += 1
    body = NUMBER.sub(lambda number: f"{float(number.group(0)) * SCALE:.6g}", match.group(2))
    return match.group(1) + body + match.group(3)


text = TABLE.sub(slower, text)
if tables == 0:
    fail(f"no timing tables in {path}")
replace(path, text)
print(f"views_slowed: {tables} tables of {path} scaled by {SCALE}")
