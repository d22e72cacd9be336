#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path


def fail(message):
    print(f"liberty_models: FAIL {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.children = []
        self.text = []

    def own(self):
        return "".join(self.text)


HEADER = re.compile(r"(\w+)\s*\(([^()]*)\)\s*$")
TABLES = re.compile(r"\b(values|index_\d)\s*\([^;]*\)\s*;", re.S)


def parse(text, path):
    # Numeric tables are most of the bytes and are dropped before the walk.
    text = TABLES.sub("", text)
    root = Group("library_file", path.name)
    stack = [root]
    position = 0
    for match in re.finditer(r"[{}]", text):
        chunk = text[position:match.start()]
        if match.group() == "{":
            statement_start = max(chunk.rfind(";"), chunk.rfind("}")) + 1
            stack[-1].text.append(chunk[:statement_start])
            header = HEADER.search(chunk[statement_start:].strip())
            group = Group(header.group(1), header.group(2).strip().strip('"')) if header else Group("?", "")
            stack[-1].children.append(group)
            stack.append(group)
        else:
            stack[-1].text.append(chunk)
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        position = match.end()
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def groups(group, kind):
    for child in group.children:
        if child.kind == kind:
            yield child
        elif child.kind == "library":
            yield from groups(child, kind)


def attribute(group, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", group.own())
    return match.group(1).strip() if match else None


# EXPRESSIONS
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def expression(text, cell):
    # Liberty's operators become Verilog's; adjacent operands mean AND.
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{cell}: unparsed function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous_operand and operand_start:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "'":
            out[-1:] = [f"~({out[-1]})"] if out else fail(f"{cell}: unparsed function '{text}'")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "0" or token == "1":
            out.append(f"1'b{token}")
        else:
            out.append(token)
        previous_operand = token == ")" or token == "'" or bool(re.match(r"[A-Za-z_01]", token))
    return " ".join(out)


def edge(clock, cell):
    clock = clock.strip()
    if re.fullmatch(r"[A-Za-z_]\w*", clock):
        return f"posedge {clock}"
    match = re.fullmatch(r"!\s*([A-Za-z_]\w*)|([A-Za-z_]\w*)\s*'", clock)
    if match:
        return f"negedge {match.group(1) or match.group(2)}"
    fail(f"{cell}: unsupported clock '{clock}'")


# MODELS
def model(cell):
    name = cell.name
    pins = []
    for pin in groups(cell, "pin"):
        direction = attribute(pin, "direction")
        if direction in ("input", "output", "inout"):
            pins.append((pin.name, direction, attribute(pin, "function"), attribute(pin, "state_function")))
    lines = [f"module {name} ({', '.join(pin for pin, *_ in pins)});"]
    for pin, direction, *_ in pins:
        lines.append(f"  {direction} {pin};")

    for group in groups(cell, "ff"):
        state, complement = (word.strip() for word in group.name.split(","))
        clocked_on = attribute(group, "clocked_on")
        next_state = attribute(group, "next_state")
        if attribute(group, "clear") or attribute(group, "preset"):
            return None
        lines.append(f"  reg {state};")
        if any(complement in (function or "") for *_, function, _ in pins):
            lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  always @({edge(clocked_on, name)}) {state} <= {expression(next_state, name)};")
    for group in groups(cell, "latch"):
        state, complement = (word.strip() for word in group.name.split(","))
        enable = expression(attribute(group, "enable"), name)
        data_in = expression(attribute(group, "data_in"), name)
        lines.append(f"  reg {state};")
        if any(complement in (function or "") for *_, function, _ in pins):
            lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  always @* if ({enable}) {state} = {data_in};")

    if attribute(cell, "clock_gating_integrated_cell"):
        # The statetable is not read: every ICG of the kit latches ENA | SE
        # while CLK is low.
        names = {pin for pin, *_ in pins}
        if not {"CLK", "ENA", "SE", "GCLK"} <= names:
            fail(f"{name}: clock gate without CLK, ENA, SE and GCLK")
        lines.append("  reg IQ;")
        lines.append("  always @* if (!CLK) IQ = ENA | SE;")
        lines.append("  assign GCLK = CLK & IQ;")
    else:
        for pin, direction, function, state_function in pins:
            if direction != "output":
                continue
            text = function or state_function
            if text is None:
                fail(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(text, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    # Cells with asynchronous clear or preset have no model, so a netlist
    # that uses one stops at elaboration.
    modules = {}
    skipped = set()
    for lib in args.libs:
        path = Path(lib)
        if not path.is_file():
            fail(f"missing Liberty file {path}")
        for cell in groups(parse(read_text(path), path), "cell"):
            if cell.name in modules or cell.name in skipped:
                continue
            text = model(cell)
            if text is None:
                skipped.add(cell.name)
            else:
                modules[cell.name] = text
    if not modules:
        fail("no cells read")

    # Physical cells may be missing from the Liberty files.
    for flavour in ("R", "L", "SL"):
        for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            name = f"{cell}_ASAP7_75t_{flavour}"
            modules.setdefault(name, f"module {name};\nendmodule")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("`timescale 1ns / 1ps\n" + "\n\n".join(modules[name] for name in sorted(modules)) + "\n")
    print(f"liberty_models: {len(modules)} cell models in {args.output}, {len(skipped)} without a model: {' '.join(sorted(skipped))}")


if __name__ == "__main__":
    main()
