#!/usr/bin/env python3
"""Draw the global router's congestion report over the macros of a DEF, as ImageMagick drawing commands."""
import re
import sys

SCALE = 3.0  # pixels per micron


def main(def_path, report_path, out_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    height = (y1 - y0) * SCALE
    sizes = {"fakeram7_256x256": (33.25, 84.0), "fakeram_256x128": (16.72, 84.0), "fakeram7_64x256": (33.25, 46.8)}
    commands = [f"viewbox 0 0 {(x1 - x0) * SCALE:.0f} {height:.0f}", "fill black", "rectangle 0 0 9999 9999",
                "stroke none", "fill gray40"]
    for master, x, y in re.findall(r"- \S+ (fakeram\S+) \+ \w+ \( (\d+) (\d+) \)", text):
        w, h = sizes[master]
        left, bottom = int(x) / units, int(y) / units
        commands.append(f"rectangle {left * SCALE:.1f} {height - (bottom + h) * SCALE:.1f} "
                        f"{(left + w) * SCALE:.1f} {height - bottom * SCALE:.1f}")
    worst = 1
    boxes = []
    for congestion, bx0, by0, bx1, by1 in re.findall(
            r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report_path).read()):
        boxes.append((int(congestion), float(bx0), float(by0), float(bx1), float(by1)))
        worst = max(worst, int(congestion))
    for congestion, bx0, by0, bx1, by1 in boxes:
        level = 80 + int(175 * congestion / worst)
        commands.append(f"fill rgb({level},{level // 4},0)")
        commands.append(f"rectangle {bx0 * SCALE:.1f} {height - by1 * SCALE:.1f} {bx1 * SCALE:.1f} {height - by0 * SCALE:.1f}")
    with open(out_path, "w") as out:
        out.write("\n".join(commands) + "\n")
    print(f"{len(boxes)} congested gcell edges, worst {worst} tracks over")


if __name__ == "__main__":
    main(*sys.argv[1:4])
