#!/usr/bin/env python3
import re

from planted import argument, built_file, fail, replace

path = built_file(argument("build/grade_1634/src/rtl/detpost_egress.sv"))
text = path.read_text()

# The output slots of the 1.634 GHz grade lose their reset, so det_valid,
# which the slot flags drive, is unknown after a reset.
pattern = re.compile(r"if \(rst\) begin\s*slot_valid_held\[s\] = 1'b0;\s*slot_last_held\[s\] = 1'b0;\s*end else if")
if len(pattern.findall(text)) != 1:
    fail(f"the reset of the output slots was not found once in {path}")
replace(path, pattern.sub("if", text))
print(f"slot_reset_drop: the output slots have no reset in {path}")
