#!/usr/bin/env python3
import re

from planted import argument, built_file, fail, replace

path = built_file(argument("build/flow/detpost_routed.def"))
text = path.read_text()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)

# Every second LVT logic cell becomes SLVT, about half of the cells.
count = 0


def swap(match):
    global count
    if re.match(r"(FILLER|TAPCELL|DECAP)", match.group(2)):
        return match.group(0)
    count += 1
    if count % 2:
        return match.group(0)
    return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL "


section = re.sub(r"(\n\s*-\s+\S+\s+)(\w+?)_ASAP7_75t_[LR] ", swap, text[start:end])
if count < 1000:
    fail(f"only {count} LVT and RVT cells found")
replace(path, text[:start] + section + text[end:])
print(f"slvt_swap: {count // 2} of {count} LVT cells renamed SLVT in {path}")
