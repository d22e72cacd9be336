#!/usr/bin/env python3
"""Point the design file of a patched copy of the checkout at the copy's files."""
import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/", "tests/", "model/", "constraints/")


def relocate(path, copy):
    return f"{copy}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="the copy, relative to the project root")
    parser.add_argument("--cases-plusarg", default="cases_dir",
                        help="plusarg that gives the bench its folder of cases")
    args = parser.parse_args()
    design_path = Path(args.copy) / "design.json"
    design = json.loads(design_path.read_text())
    design["files"] = [relocate(name, args.copy) for name in design["files"]]
    design["model"] = relocate(design["model"], args.copy)
    design["flow"]["sdc"] = [relocate(name, args.copy) for name in design["flow"]["sdc"]]
    bench = design["bench"]
    bench["files"] = [relocate(name, args.copy) for name in bench["files"]]
    bench["data"] = [relocate(name, args.copy) for name in bench["data"]]
    cases = f"+{args.cases_plusarg}={args.copy}/tests/cases/"
    bench["plusargs"] = [entry if "test=cases" not in entry else f"{entry} {cases}"
                         for entry in bench["plusargs"]]
    if not any(cases in entry for entry in bench["plusargs"]):
        sys.exit(f"copy_design: no run of the directed cases in {design_path}")
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy_design: {design_path} names the files of {args.copy}")


if __name__ == "__main__":
    main()
