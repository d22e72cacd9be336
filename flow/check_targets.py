#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
MEMORIES = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_64x256")
PIN_SIDES = [("npu_", "west"), ("det_", "east"), ("ring_", "north"), ("scan_", "south"),
             ("core_clk", "south"), ("core_rst_n", "south")]
UTILIZATION = (50.0, 66.0)
SLVT_LIMIT = 28.0
CHAINS = 16
NORTH_ROW = ("u_records.", "u_kept.")
SOUTH_ROW = ("u_buf_a.", "u_buf_b.")
RECORDS = "u_records."
PAIRS = [(("u_kept", "0"), ("u_kept", "1"))]
MERGE_CHANNEL = 70.0
M4_TRACK_OFFSET = 0.012
M4_TRACK_PITCH = 0.048


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes():
    sizes = {}
    files = glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    files += [f"{PLATFORM}/lef/{memory}.lef" for memory in MEMORIES]
    for path in files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[:1] == ["CLASS"] and master and "CORE" in words[1:2] and "WELLTAP" in line:
                    sizes.setdefault("taps", set()).add(master)
                elif words[:1] == ["CLASS"] and master and "CORE" in words[1:2] and "SPACER" in line:
                    sizes.setdefault("fill", set()).add(master)
    return sizes


def read_pin_offsets():
    """Height above a memory's origin of its first signal pin's centre."""
    offsets = {}
    for memory in MEMORIES:
        pin = None
        with open(f"{PLATFORM}/lef/{memory}.lef") as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif words[:1] == ["RECT"] and pin:
                    offsets[memory] = (float(words[2]) + float(words[4])) / 2
                    break
    return offsets


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            components.append((entry.split()[1], entry.split()[2], None, None, None))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins.append((name.group(1), layer.group(1) if layer else None,
                     (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
                     use.group(1) if use else "SIGNAL"))
    blockages = len(re.findall(r"^\s*-\s+PLACEMENT", text, re.M))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", nets.group(1))) if nets else set()
    return die, components, pins, blockages, wire_layers


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(\d+)\s+(\w+)\s+(\d+)\s+(yes|no)", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    settings = read_config(arguments.config)
    sizes = read_sizes()
    die, components, pins, blockages, wire_layers = read_def(arguments.def_file)
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # OUTLINE
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(width - 2 * height) < 0.06, f"core is 2:1 with its long edges north and south ({width:.2f} x {height:.2f} um)")

    # UTILIZATION
    unplaced = [name for name, _, x, _, _ in components if x is None]
    check(not unplaced, f"every instance is placed ({len(unplaced)} are not)")
    # Fill cells of a routed layout take no part in the utilization.
    fill = sizes.get("fill", set())
    area = sum(sizes[master][0] * sizes[master][1] for _, master, _, _, _ in components
               if master in sizes and master not in fill)
    utilization = 100.0 * area / core_area
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"utilization {utilization:.1f}% of the core lies within {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%")

    # MACROS
    macros = [c for c in components if c[1] in MEMORIES]
    check(len(macros) == 14, f"14 memories are placed ({len(macros)} found)")
    pin_offsets = read_pin_offsets()
    masters = {name: master for name, master, _, _, _ in macros}
    boxes = []
    for name, master, x, y, orient in macros:
        w, h = sizes[master]
        boxes.append((name, orient, x, y, x + w, y + h))
    for name, orient, x0, y0, x1, y1 in boxes:
        inside = core[0] - 1e-3 <= x0 and x1 <= core[2] + 1e-3 and core[1] - 1e-3 <= y0 and y1 <= core[3] + 1e-3
        check(inside, f"{name} lies inside the core")
        check(orient in ("N", "FN", "S", "FS"), f"{name} has its pins on a long edge ({orient})")
        if orient in ("N", "FN"):
            check(abs(round((y0 - core[1]) / 2.16) * 2.16 - (y0 - core[1])) < 1e-3,
                  f"{name} sits on the 2.16 um row and M4 track grid")
        else:
            pin_y = y1 - pin_offsets[masters[name]] - M4_TRACK_OFFSET
            check(abs(round(pin_y / M4_TRACK_PITCH) * M4_TRACK_PITCH - pin_y) < 1e-3,
                  f"{name}, mirrored in y, has its pins on the M4 tracks ({y0:.3f} um)")
        pins_west = orient in ("N", "FS")
        pin_x = x0 if pins_west else x1
        facing = [b for b in boxes if b[0] != name and b[3] < y1 and b[5] > y0 and
                  (abs(b[4] - pin_x) < 1.0 if pins_west else abs(b[2] - pin_x) < 1.0)]
        check(not facing, f"{name} faces a channel with its pin edge ({'west' if pins_west else 'east'})")

    # ROWS
    middle = (core[1] + core[3]) / 2
    for name, _, _, y0, _, y1 in boxes:
        if name.startswith(NORTH_ROW):
            check(y0 >= middle, f"{name} stands in the north row (y {y0:.2f} to {y1:.2f} um)")
        elif name.startswith(SOUTH_ROW):
            check(y1 <= middle, f"{name} stands in the south row (y {y0:.2f} to {y1:.2f} um)")
        else:
            check(False, f"{name} belongs to a known row")

    # The backs of a pair may stand apart by no more than the two halos, which
    # leaves no room for a cell between them.
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    by_unit = {}
    for box in boxes:
        by_unit[(box[0].split(".")[0], re.search(r"\\?\[(\d+)\\?\]", box[0]).group(1))] = box
    for west, east in PAIRS:
        if west not in by_unit or east not in by_unit:
            check(False, f"{west[0]} {west[1]} and {east[0]} {east[1]} are both placed")
            continue
        first, second = by_unit[west], by_unit[east]
        gap = round(second[2] - first[4], 3) + 0.0
        check(first[1] == "N" and second[1] == "FN" and abs(first[3] - second[3]) < 1e-3 and
              -1e-3 < gap < 2 * halo_x + 1e-3,
              f"{west[0]} {west[1]} and {east[0]} {east[1]} stand back to back "
              f"(gap {gap:.2f} um, y {first[3]:.2f} and {second[3]:.2f} um)")
    south = sorted((b for b in boxes if b[0].startswith(SOUTH_ROW)), key=lambda b: b[2])
    check([b[0].split(".")[0] for b in south] == ["u_buf_a", "u_buf_b"] * 4,
          "run buffers alternate A and B from west to east")

    # FACING
    # Each row's widest gap is the channel that its pins face: the merge
    # channel in the south row, the record store's channel in the north.
    records = sorted((b for b in boxes if b[0].startswith(RECORDS)), key=lambda b: b[2])
    spans = {}
    for row_name, row in (("merge", south), ("record", records)):
        if len(row) < 2:
            check(False, f"the {row_name} channel has a macro on each side")
            continue
        gap, west_edge, east_edge = max((b[2] - a[4], a[4], b[2]) for a, b in zip(row, row[1:]))
        spans[row_name] = (west_edge, east_edge)
        for name, orient, x0, _, x1, _ in row:
            want = ("FN", "S") if x1 <= west_edge + 1e-3 else ("N", "FS")
            check(orient in want, f"{name} faces the {row_name} channel ({west_edge:.2f} to {east_edge:.2f} um) "
                  f"with its pins ({orient})")
    if len(spans) == 2:
        merge_x0, merge_x1 = spans["merge"]
        record_middle = sum(spans["record"]) / 2
        check(merge_x1 - merge_x0 >= MERGE_CHANNEL - 1e-3,
              f"the merge channel is at least {MERGE_CHANNEL:.0f} um wide ({merge_x1 - merge_x0:.2f} um)")
        check(merge_x0 < record_middle < merge_x1,
              f"the merge channel ({merge_x0:.2f} to {merge_x1:.2f} um) lies below the record "
              f"channel's centre ({record_middle:.2f} um)")

    # KEEP-OUTS
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    intruders = 0
    for name, master, x, y, _ in components:
        if master in MEMORIES or master not in sizes or x is None:
            continue
        w, h = sizes[master]
        for _, _, x0, y0, x1, y1 in boxes:
            if x < x1 + halo_x - 1e-3 and x + w > x0 - halo_x + 1e-3 and y < y1 + halo_y - 1e-3 and y + h > y0 - halo_y + 1e-3:
                intruders += 1
                break
    check(intruders == 0, f"no cell inside a memory's halo of {halo_x} x {halo_y} um ({intruders} found)")
    check(blockages > 0, f"the channel mouths have placement blockages ({blockages})")

    # PINS
    for name, layer, place, use in pins:
        if use in ("POWER", "GROUND"):
            continue
        side = next((s for prefix, s in PIN_SIDES if name.startswith(prefix)), None)
        if side is None or place is None:
            check(False, f"pin {name} is placed on a known side")
            continue
        x, y = place
        at = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
              "south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}[side]
        if not at:
            check(False, f"pin {name} is on the {side} edge (at {x:.2f}, {y:.2f})")
    check(all(p[3] in ("POWER", "GROUND") or p[2] is not None for p in pins), f"{len(pins)} pins checked for their sides")

    # ROUTING LAYERS
    check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
          "signal routing is set to M2 to M7 (M1 at the cells' pins)")
    signal_layers = {layer for _, layer, _, use in pins if use not in ("POWER", "GROUND")}
    check(signal_layers <= {"M4", "M5"}, f"signal pins on M4 and M5 ({', '.join(sorted(signal_layers))})")
    supply_layers = {layer for _, layer, _, use in pins if use in ("POWER", "GROUND")}
    check(supply_layers == {"M9"}, f"supply pins on M9 ({', '.join(sorted(l for l in supply_layers if l))})")
    high = {layer for layer in wire_layers if int(layer[1:]) > 7}
    check(not high, "no signal wire above M7" + (f" ({', '.join(sorted(high))})" if high else ""))

    # SCAN
    plain = [name for name, master, _, _, _ in components if master.startswith("DFF")]
    check(not plain, f"every flip-flop is a scan flip-flop ({len(plain)} plain)")
    flops = sum(1 for _, master, _, _, _ in components if master.startswith("SDF"))
    chains = read_chains(arguments.chains)
    check(sorted(chains) == list(range(CHAINS)), f"{CHAINS} chains ({len(chains)} found)")
    core_lengths = [length for chain, (clock, length) in chains.items() if chain < 15]
    if core_lengths:
        check(max(core_lengths) - min(core_lengths) <= 2,
              f"chains 0 to 14 balanced ({min(core_lengths)} to {max(core_lengths)} flip-flops)")
    check(all(clock == ("ring_clk" if chain == 15 else "core_clk") for chain, (clock, _) in chains.items()),
          "chains 0 to 14 on core_clk, chain 15 on ring_clk")
    check(sum(length for _, length in chains.values()) == flops,
          f"the chains hold all {flops} flip-flops")

    # THRESHOLD VOLTAGE
    cells = [master for _, master, _, _, _ in components
             if master in sizes and master not in MEMORIES and master not in sizes.get("taps", ())
             and master not in fill]
    slvt = 100.0 * sum(1 for master in cells if master.endswith("_SL")) / max(1, len(cells))
    check(slvt <= SLVT_LIMIT, f"SLVT share {slvt:.1f}% of {len(cells)} cells, at most {SLVT_LIMIT:.0f}%")

    print(f"\n{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
