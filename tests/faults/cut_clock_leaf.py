#!/usr/bin/env python3
import re

from planted import argument, built_file, fail, replace

path = built_file(argument("build/flow/detpost_routed.def"))
text = path.read_text()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)

# The first leaf net that clocks flip-flops only loses its driver.
for net in re.finditer(r"\n\s*-\s+(clknet_leaf_\S+)\s+(.*?)(?=\+|;)", text[start:end], re.S):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(2))
    drivers = [pin for pin in pins if pin[1] == "Y"]
    loads = [pin for pin in pins if pin[1] != "Y"]
    if len(drivers) == 1 and loads and all(pin == "CLK" and "icg" not in name and not name.startswith("clkbuf")
                                           for name, pin in loads):
        break
else:
    fail("no leaf clock net of flip-flops alone")

driver = re.compile(r"\(\s*" + re.escape(drivers[0][0]) + r"\s+Y\s*\)")
connections = driver.sub("", net.group(2), count=1)
head = start + net.start(2)
replace(path, text[:head] + connections + text[start + net.end(2):])
print(f"cut_clock_leaf: {net.group(1)} cut from {drivers[0][0]}, {len(loads)} flip-flops unclocked")
