#!/usr/bin/env python3
import sys

from planted import built_file, fail, replace

# The timing views, netlist and parasitics of one release take the place of
# another's, so that a model check of the second reads the first.
FILES = ("detpost_ss.lib", "detpost_ff.lib", "detpost_ss.spef", "detpost_ff.spef", "detpost.v")

if len(sys.argv) != 3:
    fail("usage: views_replaced.py SOURCE_VIEWS TARGET_VIEWS")
source, target = sys.argv[1:]
for name in FILES:
    data = built_file(f"{source}/{name}").read_bytes()
    replace(built_file(f"{target}/{name}"), data)
print(f"views_replaced: {target} holds the views of {source}")
