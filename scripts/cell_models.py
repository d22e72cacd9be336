#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def fail(message):
    print(f"cell_models: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--verilog-dir", default=None)
    parser.add_argument("--skip", action="append", default=[])
    args = parser.parse_args()

    if args.verilog_dir:
        source_dir = Path(args.verilog_dir)
    elif os.environ.get("FLOW_HOME"):
        source_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    else:
        fail("FLOW_HOME is not set and no --verilog-dir was given")
    sources = sorted(source_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        fail(f"expected the five cell model files in {source_dir}, found {len(sources)}")

    # The kit ships RVT models only. The other flavours have the same
    # functions, so the modules are copied under their names. The UDPs are
    # guarded by defines and are compiled once.
    cell_name = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_R\b")
    skipped = set(args.skip)
    lines = []
    modules = 0
    for flavour in FLAVOURS:
        for source in sources:
            text = source.read_text()
            text = cell_name.sub(lambda match: f"{match.group(1)}_ASAP7_75t_{flavour}", text)
            if skipped:
                text = drop_modules(text, skipped)
            modules += len(re.findall(r"^\s*module\s", text, re.M))
            lines.append(f"// from {source.name}, flavour {flavour}\n")
            lines.append(text)
            lines.append("\n")
        for cell in PHYSICAL:
            if f"{cell}_ASAP7_75t_{flavour}" in skipped:
                continue
            lines.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(lines))
    print(f"cell_models: {modules} cell modules in {output}")


def drop_modules(text, names):
    pattern = re.compile(r"^\s*module\s+([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\b.*?^\s*endmodule\b", re.M | re.S)
    return pattern.sub(lambda match: "" if match.group(1) in names else match.group(0), text)


if __name__ == "__main__":
    main()
