#!/usr/bin/env python3
import re

from planted import argument, built_file, fail, replace

path = built_file(argument("rtl/detpost_egress.sv"))
text = path.read_text()

# det_valid loses its reset and loads only when the output is free.
pattern = re.compile(r"if \(rst\) begin\s*det_valid <= 1'b0;\s*end else if \(output_free\) begin")
if len(pattern.findall(text)) != 1:
    fail(f"the reset of det_valid was not found once in {path}")
replace(path, pattern.sub("if (output_free) begin", text))
print(f"reset_drop: det_valid has no reset in {path}")
