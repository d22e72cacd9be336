#!/usr/bin/env python3
import argparse
import bisect
import mmap
import sys
from pathlib import Path

SLICE_BYTES = 64 << 20
LINE_STARTS = b"01xzXZbBrR#$\n \t\r"
KNOWN_FIRST = {bytes([char]) for char in LINE_STARTS} | {b""}
SCALAR_STARTS = frozenset(b"01xzXZ")
VECTOR_STARTS = frozenset(b"bBrR")


def fail(message):
    print(f"vcd_windows: FAIL {message}")
    sys.exit(1)


def read_header(data, source, unit_ps):
    end = data.find(b"$enddefinitions")
    if end < 0:
        fail(f"{source}: no $enddefinitions")
    end = data.find(b"\n", end) + 1
    header = data[:end]
    codes = []
    for line in header.split(b"\n"):
        words = line.split()
        if words[:1] == [b"$timescale"]:
            unit = b"".join(word for word in words[1:] if word != b"$end").decode()
            if unit != f"{unit_ps}ps":
                fail(f"{source}: time unit is '{unit}', expected {unit_ps} ps")
        if words[:1] == [b"$var"]:
            if len(words) < 6:
                fail(f"{source}: unparsed declaration: {line.decode().strip()}")
            codes.append(words[3])
    if not codes:
        fail(f"{source}: no signals declared")
    return header, end, codes


def find_all(data, needle, start):
    positions = []
    position = data.find(needle, start)
    while position >= 0:
        positions.append(position + 1)
        position = data.find(needle, position + 1)
    return positions


def check_lines(data, start, end, source):
    # Every line must begin as a change, a time or a keyword does. Counting
    # by first character keeps this to a few passes over the bytes. Each
    # piece runs from the newline before its first line to its last newline.
    while start < end:
        stop = data.find(b"\n", min(end, start + SLICE_BYTES) - 1)
        stop = end if stop < 0 else stop + 1
        piece = data[start - 1:stop] if data[start - 1:start] == b"\n" else b"\n" + data[start:stop]
        if not piece.endswith(b"\n"):
            piece += b"\n"
        lines = piece.count(b"\n") - 1
        known = sum(piece.count(b"\n" + bytes([char])) for char in LINE_STARTS)
        if known < lines:
            for line in piece.split(b"\n")[1:-1]:
                if line[:1] not in KNOWN_FIRST:
                    fail(f"{source}: unparsed line: {line.decode(errors='replace')[:80]}")
        start = stop


def replay(data, start, end):
    # Values as they stand at end, from a checkpoint at start.
    values = {}
    for line in data[start:end].split(b"\n"):
        if not line:
            continue
        first = line[0]
        if first in SCALAR_STARTS:
            values[line[1:].strip()] = line[:1].lower()
        elif first in VECTOR_STARTS:
            value, _, code = line.partition(b" ")
            values[code.strip()] = value.lower()
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("output_dir")
    parser.add_argument("--window", action="append", required=True, help="NAME:START:END")
    parser.add_argument("--unit-ps", type=int, default=1, help="expected time unit in ps")
    args = parser.parse_args()

    source = Path(args.vcd)
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"missing or empty VCD {source}")
    output_dir = Path(args.output_dir)
    output_dir.mkdir(parents=True, exist_ok=True)
    windows = []
    for text in args.window:
        try:
            name, start, end = text.split(":")
            windows.append((name, int(start), int(end)))
        except ValueError:
            fail(f"window '{text}' is not NAME:START:END in the VCD's time unit")
        if windows[-1][2] <= windows[-1][1]:
            fail(f"window {name} ends at {end}, not after its start {start}")

    with open(source, "rb") as handle:
        data = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)
        header, body, codes = read_header(data, source, args.unit_ps)
        check_lines(data, body, len(data), source)

        # INDEX
        # Byte positions of every time mark and of every full dump of values
        # ($dumpvars, $dumpall), from which a window's start is replayed.
        marks = find_all(data, b"\n#", body - 1)
        times = []
        for position in marks:
            line_end = data.find(b"\n", position)
            text = data[position + 1:line_end if line_end >= 0 else len(data)].strip()
            if not text.isdigit():
                fail(f"{source}: unparsed time: {text.decode(errors='replace')[:40]}")
            times.append(int(text))
        if not times:
            fail(f"{source}: no time marks")
        if any(later < earlier for earlier, later in zip(times, times[1:])):
            fail(f"{source}: time marks out of order")
        checkpoints = sorted(find_all(data, b"\n$dumpvars", body - 1) + find_all(data, b"\n$dumpall", body - 1))
        if not checkpoints:
            fail(f"{source}: no $dumpvars")

        # WINDOWS
        for name, start, end in windows:
            if start < times[0] or end > times[-1]:
                fail(f"window {name} ({start} to {end}) is not inside the VCD ({times[0]} to {times[-1]})")
            first = bisect.bisect_right(times, start)
            after = bisect.bisect_right(times, end)
            open_at = marks[first] if first < len(marks) else len(data)
            close_at = marks[after] if after < len(marks) else len(data)
            checkpoint = checkpoints[max(0, bisect.bisect_right(checkpoints, open_at) - 1)]
            values = replay(data, checkpoint, open_at)
            missing = [code for code in codes if code not in values]
            if missing:
                fail(f"window {name}: {len(missing)} signals have no value at its start")

            path = output_dir / f"{name}.vcd"
            with open(path, "wb") as output:
                output.write(header)
                output.write(b"#%d\n$dumpvars\n" % start)
                for code in dict.fromkeys(codes):
                    value = values[code]
                    output.write(value + code + b"\n" if len(value) == 1 else value + b" " + code + b"\n")
                output.write(b"$end\n")
                for offset in range(open_at, close_at, SLICE_BYTES):
                    output.write(data[offset:min(close_at, offset + SLICE_BYTES)])
                if times[after - 1] != end:
                    output.write(b"#%d\n" % end)
            print(f"vcd_windows: {name} {start} to {end} ps, replayed from byte {checkpoint}, "
                  f"{path.stat().st_size} bytes")


if __name__ == "__main__":
    main()
