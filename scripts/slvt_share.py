#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "specify", "endspecify", "timeunit", "timeprecision"}


def fail(message):
    print(f"slvt_share: FAIL {message}")
    sys.exit(1)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# DEF
def def_masters(text, path):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    masters = Counter()
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        component = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not component:
            fail(f"{path}: unparsed component: {statement[:80]}")
        masters[component.group(2)] += 1
    if sum(masters.values()) != declared:
        fail(f"{path}: COMPONENTS declares {declared} but {sum(masters.values())} were read")
    return masters


# VERILOG
def verilog_masters(text, path, top):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            fail(f"{path}: module {name} has no header")
        modules[name] = instances(body[header_end + 1:], path, name)
    if not modules:
        fail(f"{path}: no module")

    if top is None:
        used = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"{path}: cannot tell the top among {', '.join(tops) or 'no module'} (give --top)")
        top = tops[0]
    if top not in modules:
        fail(f"{path}: no module {top}")

    # Flatten: a master that the netlist defines is a level of hierarchy.
    masters = Counter()

    def walk(name, copies, depth):
        if depth > 64:
            fail(f"{path}: hierarchy deeper than 64 levels under {top}")
        for master, count in modules[name].items():
            if master in modules:
                walk(master, copies * count, depth + 1)
            else:
                masters[master] += copies * count

    walk(top, 1, 0)
    return masters


def instances(body, path, module):
    counts = Counter()
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words or words[0] in DECLARATIONS:
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement in {module}: {statement[:80]}")
        counts[match.group(1)] += 1
    return counts


def split_statements(body):
    # Split at semicolons outside parentheses and escaped names.
    statements = []
    depth = 0
    start = 0
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0:
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1
    tail = body[start:].strip()
    if tail:
        statements.append(tail)
    return statements


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or Verilog netlist (may be gzipped)")
    parser.add_argument("--top", default=None)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    path = Path(args.design)
    if not path.is_file():
        fail(f"missing design file {path}")
    text = read_text(path)
    is_def = re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M) is not None
    masters = def_masters(text, path) if is_def else verilog_masters(text, path, args.top)

    flavours = Counter()
    physical = Counter()
    others = Counter()
    for master, count in masters.items():
        match = FLAVOUR.match(master)
        if not match:
            others[master] += count
        elif PHYSICAL.match(match.group(1)):
            physical[match.group(2)] += count
        else:
            flavours[match.group(2)] += count

    cells = sum(flavours.values())
    print(f"slvt_share: {path} ({'DEF' if is_def else 'Verilog'})")
    for name, flavour in (("SLVT", "SL"), ("LVT", "L"), ("RVT", "R")):
        share = 100.0 * flavours[flavour] / cells if cells else 0.0
        print(f"  {name:<5} {flavours[flavour]:>8}  {share:6.2f}%")
    print(f"  cells {cells:>8}")
    print(f"  fill, tap and decap {sum(physical.values())}, not counted")
    if others:
        listing = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
        print(f"  other instances, not counted: {listing}")
    if cells == 0:
        fail("no standard cells found")

    share = 100.0 * flavours["SL"] / cells
    if share > args.limit:
        fail(f"SLVT share {share:.2f}% is above {args.limit:g}%")
    print(f"slvt_share: PASS SLVT share {share:.2f}% (limit {args.limit:g}%)")


if __name__ == "__main__":
    main()
