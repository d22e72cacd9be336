#!/usr/bin/env python3
"""Point the design file of a copy of a release's sources at the copy, and extend bench runs."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="the new copy, relative to the project root")
    parser.add_argument("--from", dest="source", required=True, help="the copy it was made from")
    parser.add_argument("--extend", nargs=2, action="append", default=[], metavar=("RUN", "PLUSARG"),
                        help="add PLUSARG to the bench run whose plusargs are RUN")
    args = parser.parse_args()
    design_path = Path(args.copy) / "design.json"
    text = design_path.read_text()
    prefix = args.source.rstrip("/") + "/"
    if prefix not in text:
        raise SystemExit(f"release_design: {design_path} names no file of {args.source}")
    design = json.loads(text.replace(prefix, args.copy.rstrip("/") + "/"))

    # BENCH RUNS
    # The sign-off allows twelve runs, so a new test goes into an existing run.
    runs = design["bench"]["plusargs"]
    for run, plusarg in args.extend:
        if runs.count(run) != 1:
            raise SystemExit(f"release_design: {design_path} has {runs.count(run)} runs {run}")
        runs[runs.index(run)] = f"{run} {plusarg}"

    for path in design["files"] + design["bench"]["files"]:
        if not Path(path).is_file():
            raise SystemExit(f"release_design: {design_path} names {path}, which does not exist")
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"release_design: {design_path} names the files of {args.copy}, runs {runs}")


if __name__ == "__main__":
    main()
