#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import detpost_model as model
from detpost_model import Anchor, Beat, Config, Survivor

ROOT = Path(__file__).resolve().parent.parent


def random_anchor(generator, logits=(-128, 127), offsets=(-128, 127), classes=None):
    values = [generator.randint(*logits) for _ in range(8)]
    if classes is not None:
        values = [value if cls in classes else -128 for cls, value in enumerate(values)]
    return Anchor(tuple(values), *(generator.randint(*offsets) for _ in range(4)))


def single(cls, logit, others=-128, **offsets):
    values = [others] * 8
    values[cls] = logit
    return Anchor(tuple(values), **offsets)


def stray_beats(generator, count):
    """Beats without sof outside a frame, which the block must drop."""
    return [Beat(model.pack_beat([random_anchor(generator) for _ in range(4)]),
                 eof=(index == count - 1)) for index in range(count)]


def padded(anchors, filler):
    """Fill the lanes past the last anchor, which the block must ignore."""
    spare = -len(anchors) % model.LANES
    return anchors + [filler] * spare


# CASES

def ties():
    anchor_w = Config().anchor_w[:6] + [32, 96, 192]
    anchor_h = Config().anchor_h[:6] + [64, 64, 384]
    cfg = Config(grid_w=[4, 2, 1], grid_h=[2, 1, 1], thr=[-8] * 8, anchor_w=anchor_w,
                 anchor_h=anchor_h, logit_scale=4, center_scale=5, topk=12)
    generator = random.Random(11)
    # logit 6 and 14 give x = 24 and 56, two score interpolations that end in a tie
    patterns = [
        (6,) * 8,
        (-8, 6, 6, 6, 6, -9, -9, 6),
        (-9, -9, 14, 14, 14, 14, 14, 14),
        (-6,) * 8,
        (6, 6, -9, -9, -9, -9, -9, 14),
    ]
    anchors = []
    for number in range(cfg.anchor_count()):
        logits = patterns[generator.randrange(len(patterns))]
        dx = generator.choice((-1, 1, 3, 0))
        dy = generator.choice((-3, 1, 0))
        dw = generator.choice((0, -15, -9))
        dh = generator.choice((0, -9, -15))
        anchors.append(Anchor(logits, dx, dy, dw, dh))

    # boxes of 32768 and 98304 at level 2, whose sarea rounds on a tie
    anchors[30] = Anchor((22,) * 8)
    anchors[31] = Anchor((-9, -9, 22, 22, 22, 22, 22, 22))
    beats = model.frame_beats(padded(anchors, Anchor((127,) * 8)))
    return cfg, beats


def clamp():
    cfg = Config(grid_w=[4, 2, 1], grid_h=[3, 2, 1], stride=[8, 16, 255], thr=[-128] * 8,
                 anchor_w=[4095, 1, 0, 512, 4095, 300, 4095, 40, 1],
                 anchor_h=[4095, 0, 1, 512, 300, 4095, 4095, 1, 40],
                 logit_scale=0xFFF, center_scale=0xFF, size_scale=0xFF,
                 img_w=24, img_h=20, iou_thr=0xFF)
    generator = random.Random(12)
    ends = (-128, -127, -1, 0, 1, 126, 127)
    anchors = []
    for number in range(cfg.anchor_count()):
        offsets = [generator.choice(ends) for _ in range(4)]
        logits = tuple(generator.choice(ends) for _ in range(8))
        anchors.append(Anchor(logits, *offsets))
    return cfg, model.frame_beats(padded(anchors, Anchor((0,) * 8)))


def scales_zero():
    cfg = Config(grid_w=[3, 2, 1], grid_h=[2, 1, 1], thr=[-128] * 8, logit_scale=0,
                 center_scale=0, size_scale=0, img_w=40, img_h=30, iou_thr=0)
    generator = random.Random(13)
    anchors = [random_anchor(generator) for _ in range(cfg.anchor_count())]
    return cfg, model.frame_beats(padded(anchors, Anchor((0,) * 8)))


def zero_survivors():
    cfg = Config(grid_w=[3, 2, 1], grid_h=[2, 2, 1], thr=[127] * 8)
    generator = random.Random(14)
    beats = stray_beats(generator, 2)
    for _ in range(2):
        anchors = [random_anchor(generator, logits=(-128, 126)) for _ in range(cfg.anchor_count())]
        beats += model.frame_beats(padded(anchors, Anchor((127,) * 8)))
    return cfg, beats


def topk_zero():
    cfg = Config(grid_w=[3, 1, 1], grid_h=[2, 1, 1], thr=[0] * 8, topk=0)
    generator = random.Random(15)
    anchors = [random_anchor(generator) for _ in range(cfg.anchor_count())]
    return cfg, model.frame_beats(anchors)


def kept256():
    # Anchors of 4 px at a stride of 8 px overlap only within one location,
    # so about 50 boxes are suppressed and still more than 256 are kept.
    small = [16, 24, 12]
    tall = [16, 12, 24]
    cfg = Config(grid_w=[12, 1, 1], grid_h=[10, 1, 1], thr=[-100] * 8,
                 anchor_w=small * 3, anchor_h=tall * 3, size_scale=0x10, iou_thr=0x40)
    generator = random.Random(16)
    anchors = []
    for number in range(cfg.anchor_count()):
        cls = generator.choice((0, 0, 1))
        anchors.append(single(cls, generator.randint(-90, 127),
                              dx=generator.randint(-8, 8), dy=generator.randint(-8, 8),
                              dw=generator.randint(-16, 16), dh=generator.randint(-16, 16)))
    return cfg, model.frame_beats(padded(anchors, single(0, 127)))


def error_cfg():
    return Config(grid_w=[3, 1, 1], grid_h=[2, 1, 1], thr=[0] * 8, topk=16)


def error_frame(generator, cfg):
    return [random_anchor(generator, classes=(0, 1, 2)) for _ in range(cfg.anchor_count())]


def errors_short():
    cfg = error_cfg()
    generator = random.Random(17)
    beats = stray_beats(generator, 1)
    beats += model.frame_beats(error_frame(generator, cfg), eof_at=3)
    beats += [Beat(model.frame_beats(error_frame(generator, cfg))[0].data, sof=True, eof=True)]
    beats += model.frame_beats(error_frame(generator, cfg))
    return cfg, beats


def errors_long():
    cfg = error_cfg()
    generator = random.Random(18)
    beats = model.frame_beats(error_frame(generator, cfg))
    extra = [Beat(model.pack_beat([single(0, 127)] * 4))] * 2
    beats = beats[:-1] + [Beat(beats[-1].data)] + extra + [Beat(extra[0].data, eof=True)]
    beats += model.frame_beats(error_frame(generator, cfg))
    return cfg, beats


def errors_sof():
    cfg = error_cfg()
    generator = random.Random(19)
    beats = model.frame_beats(error_frame(generator, cfg))
    beats[2] = Beat(beats[2].data, sof=True)
    beats += model.frame_beats(error_frame(generator, cfg))
    return cfg, beats


def overflow():
    cfg = Config(grid_w=[37, 1, 1], grid_h=[37, 1, 1], thr=[-128] * 8)
    generator = random.Random(20)
    anchors = [random_anchor(generator) for _ in range(cfg.anchor_count())]
    return cfg, model.frame_beats(padded(anchors, Anchor((127,) * 8)))


def first_beat():
    cfg = Config(grid_w=[2, 1, 1], grid_h=[2, 1, 1], thr=[20, -30, 5, 127, 0, -100, 64, 10])
    generator = random.Random(21)
    # With the reset thresholds lane 1 would fail, lane 3 would pass, and
    # lanes 0 and 2 would take another class.
    lead = [
        Anchor((10, -20, -1, -1, -1, -101, -1, -1), 3, -2, 5, 1),
        Anchor((-1, -31, -1, -1, -1, -100, -1, -1), -4, 7, 0, 0),
        Anchor((50, 0, 4, 126, 0, -101, -1, -1), 0, 0, -6, 9),
        Anchor((19, -31, 4, 126, -1, -101, 63, 9), 1, 1, 1, 1),
    ]
    beats = stray_beats(generator, 2)
    for _ in range(2):
        rest = [random_anchor(generator) for _ in range(cfg.anchor_count() - 4)]
        beats += model.frame_beats(padded(lead + rest, Anchor((127,) * 8)))
    return cfg, beats


def origin_ends(cfg, level):
    """Box ends reachable while the other corner clamps to 0, with their size and
    centre offsets. Anchor 0 of a level stands for every square anchor there."""
    ends = {}
    for size in range(-128, 128):
        half = cfg.anchor_w[3 * level] * model.size_factor(cfg, size)
        for shift in range(-128, 128):
            centre = (128 + shift * cfg.center_scale) * cfg.stride[level]
            low = model.clamp(model.rne(128 * centre - half, 11), 16 * cfg.img_w)
            high = model.clamp(model.rne(128 * centre + half, 11), 16 * cfg.img_w)
            if low == 0 and high > 0:
                ends.setdefault(high, (size, shift))
    return ends


def boundary_pair(sizes, scale, bit, past, generator, tries=60):
    """Two boxes at the origin, the smaller inside the larger, whose intersection
    is sarea(large) + sarea(small) + past, and the larger of area 2^bit to
    2^(bit+1)-1. Of the pairs found, the one whose sarea lies nearest a
    rounding tie is taken, so that a small error in sarea also shows."""
    known = set(sizes)
    best = None
    for _ in range(tries):
        width = generator.choice(sizes)
        low = -(-(1 << bit) // width)
        high = ((2 << bit) - 1) // width
        heights = [size for size in sizes if low <= size <= high]
        if not heights:
            continue
        height = generator.choice(heights)
        area = width * height
        # intersection - sarea(small) rises by 0 or 1 with the small area
        target = model.rne(area * scale, 16) + past
        guess = target * 65536 // (65536 - scale)
        for small in range(max(1, guess - 2), guess + 3):
            if small - model.rne(small * scale, 16) != target:
                continue
            for inner in sizes:
                if inner > width:
                    break
                if small % inner or small // inner not in known or small // inner > height:
                    continue
                tie = min(abs((area * scale & 0xFFFF) - 0x8000), abs((small * scale & 0xFFFF) - 0x8000))
                if best is None or tie < best[0]:
                    best = (tie, (width, height), (inner, small // inner))
    return None if best is None else best[1:]


def nms_boundary():
    # Every box has its top left corner clamped to the origin, so the centre
    # offset moves the far corner one step at a time and any end is reachable.
    sides = [4] * 3 + [128] * 3 + [4095] * 3
    cfg = Config(grid_w=[1, 1, 1], grid_h=[1, 1, 1], stride=[16] * 3, thr=[0] * 8,
                 anchor_w=sides, anchor_h=sides, center_scale=1, size_scale=4,
                 img_w=4095, img_h=4095)
    scale = model.iou_scale(cfg.iou_thr)
    generator = random.Random(22)
    pairs = []
    for level in range(3):
        ends = origin_ends(cfg, level)
        sizes = sorted(ends)
        found = []
        for bit in range(32):
            if (2 << bit) <= sizes[0] ** 2 or (1 << bit) > sizes[-1] ** 2:
                continue
            for past in (0, 1):
                pair = boundary_pair(sizes, scale, bit, past, generator)
                if pair is not None:
                    found.append((past, [ends[side] for box in pair for side in box]))
        pairs.append(found)

    beats = []
    quiet = Anchor((-128,) * 8)
    for frame in range(max(len(found) for found in pairs)):
        anchors = [quiet] * 9
        for level, found in enumerate(pairs):
            if frame >= len(found):
                continue
            past, ((dw0, dx0), (dh0, dy0), (dw1, dx1), (dh1, dy1)) = found[frame]
            cls = (3 * frame + level) % 8
            lead = (frame + level) % 2
            boxes = [single(cls, 100 - 10 * lead, dx=dx0, dy=dy0, dw=dw0, dh=dh0),
                     single(cls, 90 + 10 * lead, dx=dx1, dy=dy1, dw=dw1, dh=dh1)]
            large, small = (model.decode(cfg, Survivor(0, (level << 19) | a, cls, 0, box.dx, box.dy,
                                                       box.dw, box.dh), scale)
                            for a, box in enumerate(boxes))
            if model.intersection(large, small) - large.sarea - small.sarea != past:
                raise AssertionError(f"pair {frame} of level {level} is off the limit")
            anchors[3 * level:3 * level + 2] = boxes
        beats += model.frame_beats(padded(anchors, Anchor((127,) * 8)))
    return cfg, beats


CASES = (
    ("ties", ties, "Equal logits across classes and anchors, so the order falls to the anchor "
     "number and the class to the lower number. K cuts inside a group of equal keys, and "
     "scores, factors and corners round on ties."),
    ("clamp", clamp, "Every scale at its maximum, offsets and logits at both ends, anchor "
     "sizes of 0 and 4095 and a small image, so boxes cross every edge and some have no area."),
    ("scales_zero", scales_zero, "Every scale and the IoU threshold at zero."),
    ("zero_survivors", zero_survivors, "Stray beats before the first frame, then two frames "
     "in which no anchor passes its threshold."),
    ("topk_zero", topk_zero, "Survivors with K = 0, so the frame has no candidates."),
    ("kept256", kept256, "NMS reaches 256 kept boxes with candidates left, with suppressions "
     "among the keeps."),
    ("errors_short", errors_short, "A frame that ends early, a frame of one beat with both "
     "marks, and a normal frame."),
    ("errors_long", errors_long, "Three beats after the last anchor, then a normal frame."),
    ("errors_sof", errors_sof, "A sof mark on the third beat of a frame, then a normal frame."),
    ("overflow", overflow, "4,113 survivors, so 17 are dropped, with K = 1,024."),
    ("first_beat", first_beat, "Thresholds that decide each anchor of beat 0 otherwise than "
     "the reset values, behind stray beats. The configuration must be loaded before the first "
     "frame."),
    ("nms_boundary", nms_boundary, "Pairs of boxes of one class, one inside the other, whose "
     "intersection equals sarea(a) + sarea(b), so both are kept, or exceeds it by one, so one is "
     "suppressed. The larger boxes have areas from 1 to 2^32 - 1, and for each size the pair with "
     "an sarea nearest a rounding tie is used."),
)


def readme(rows):
    lines = [
        "Directed test cases",
        "===================",
        "",
        "The cases below are generated by ``model/make_cases.py`` from the reference",
        "model, and their files must not be edited. Run ``python3 model/make_cases.py``",
        "to write them again.",
        "",
        "Files",
        "-----",
        "",
        "Each case NAME has three files of hexadecimal lines, MSB first.",
        "",
        "================  ======  =====================================================",
        "file              digits  line",
        "================  ======  =====================================================",
        "NAME.cfg.hex      108     ring chain word, 432 bits, status bits zero",
        "NAME.beats.hex    100     ``[383:0]`` npu_data, ``[384]`` npu_sof,",
        "                          ``[385]`` npu_eof, ``[386]`` set on every beat",
        "NAME.out.hex      33      ``[127:0]`` det_data, ``[128]`` det_last",
        "================  ======  =====================================================",
        "",
        "The beat and record files end with a line of zeros. The configuration must",
        "be active before the first beat is driven. Beats are driven in order",
        "whenever ``npu_ready`` is high, and the records must come out in the order",
        "of the file.",
        "",
        "Cases",
        "-----",
        "",
    ]
    width = max(len(row[0]) for row in rows) + 4
    rule = f"{'=' * width}  =====  ======  =======  {'=' * 60}"
    lines += [rule, f"{'case':<{width}}  beats  frames  records  content", rule]
    for name, beats, frames, records, text in rows:
        label = f"``{name}``"
        counts = f"{beats:>5}  {frames:>6}  {records:>7}"
        for part in wrap(text, 60):
            lines.append(f"{label:<{width}}  {counts}  {part}")
            label = ""
            counts = " " * len(counts)
    lines += [rule, ""]
    return "\n".join(lines)


def wrap(text, width):
    parts = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            parts.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return parts + [line]


def main():
    parser = argparse.ArgumentParser(
        description="Write the directed test cases (NAME.cfg.hex, NAME.beats.hex, NAME.out.hex) "
                    "and their README.rst from the reference model.")
    parser.add_argument("--dir", type=Path, default=ROOT / "tests" / "cases",
                        help="output folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the folder instead of writing them")
    args = parser.parse_args()

    rows = []
    stale = []
    for name, build, text in CASES:
        cfg, beats = build()
        results = model.run_frames(cfg, beats)
        records = [record for result in results for record in result.records]
        rows.append((name, len(beats), len(results), len(records), text))

        files = {
            f"{name}.cfg.hex": (model.write_cfg, cfg),
            f"{name}.beats.hex": (model.write_beats, beats),
            f"{name}.out.hex": (model.write_records, records),
        }
        for file, (writer, content) in files.items():
            path = args.dir / file
            if args.check:
                fresh = args.dir / (file + ".new")
                writer(fresh, content)
                if not path.exists() or path.read_text() != fresh.read_text():
                    stale.append(file)
                fresh.unlink()
            else:
                writer(path, content)

        summaries = ", ".join(
            f"{result.detections}/{len(result.candidates)}/{len(result.survivors)}"
            for result in results)
        print(f"{name}: {len(beats)} beats, {len(records)} records, "
              f"detections/candidates/survivors {summaries}")

    text = readme(rows)
    path = args.dir / "README.rst"
    if args.check:
        if not path.exists() or path.read_text() != text:
            stale.append("README.rst")
        if stale:
            print("out of date: " + " ".join(stale))
            return 1
        return 0
    path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
