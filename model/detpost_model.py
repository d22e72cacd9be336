#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

import tables

# SIZES
CFG_BITS = 429
CHAIN_BITS = 432
MAX_SURVIVORS = 4096
MAX_TOPK = 1024
MAX_KEPT = 256
DROPPED_MAX = (1 << 20) - 1
LANES = 4
LANE_BITS = 96
BEAT_BITS = LANES * LANE_BITS
RECORD_BITS = 128

# REGISTER MAP
# name, lowest bit, width, count, signed
FIELDS = (
    ("thr", 0, 8, 8, True),
    ("stride", 64, 8, 3, False),
    ("grid_w", 88, 9, 3, False),
    ("grid_h", 115, 9, 3, False),
    ("anchor_w", 142, 12, 9, False),
    ("anchor_h", 250, 12, 9, False),
    ("logit_scale", 358, 12, 1, False),
    ("center_scale", 370, 8, 1, False),
    ("size_scale", 378, 8, 1, False),
    ("img_w", 386, 12, 1, False),
    ("img_h", 398, 12, 1, False),
    ("topk", 410, 11, 1, False),
    ("iou_thr", 421, 8, 1, False),
)
STATUS_REFUSED = 429
STATUS_BUSY = 430

SIG = tables.sig_table()
EXP = tables.exp_table()


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def rne(value, shift):
    """Divide by 2**shift, rounding to nearest with ties to even."""
    quotient = value >> shift
    if shift == 0:
        return quotient
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rne_ratio(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


# CONFIGURATION

@dataclass
class Config:
    thr: list = field(default_factory=lambda: [0] * 8)
    stride: list = field(default_factory=lambda: [8, 16, 32])
    grid_w: list = field(default_factory=lambda: [240, 120, 60])
    grid_h: list = field(default_factory=lambda: [135, 68, 34])
    anchor_w: list = field(default_factory=lambda: [
        size << level for level in range(3) for size in (128, 192, 96)])
    anchor_h: list = field(default_factory=lambda: [
        size << level for level in range(3) for size in (128, 96, 192)])
    logit_scale: int = 0x010
    center_scale: int = 0x04
    size_scale: int = 0x08
    img_w: int = 1920
    img_h: int = 1080
    topk: int = 1024
    iou_thr: int = 0x80

    def pack(self):
        """The 429 configuration bits of the hold register."""
        word = 0
        for name, low, width, count, _ in FIELDS:
            values = getattr(self, name) if count > 1 else [getattr(self, name)]
            if len(values) != count:
                raise ValueError(f"{name} needs {count} values")
            for index, value in enumerate(values):
                word |= (value & ((1 << width) - 1)) << (low + index * width)
        return word

    def chain_word(self, refused=0, busy=0):
        """The 432-bit ring chain as it reads after a capture."""
        return self.pack() | (refused << STATUS_REFUSED) | (busy << STATUS_BUSY)

    @classmethod
    def unpack(cls, word):
        """Take the configuration from a chain or hold word; status bits are ignored."""
        values = {}
        for name, low, width, count, signed in FIELDS:
            items = []
            for index in range(count):
                item = (word >> (low + index * width)) & ((1 << width) - 1)
                items.append(to_signed(item, width) if signed else item)
            values[name] = items if count > 1 else items[0]
        return cls(**values)

    def anchor_count(self):
        return 3 * sum(w * h for w, h in zip(self.grid_w, self.grid_h))

    def beat_count(self):
        return -(-self.anchor_count() // LANES)


def anchor_positions(cfg):
    """Position codes of the frame's anchors in arrival order."""
    for level in range(3):
        for y in range(cfg.grid_h[level]):
            for x in range(cfg.grid_w[level]):
                for a in range(3):
                    yield (level << 19) | (x << 10) | (3 * y + a)


# BEATS

@dataclass(frozen=True)
class Beat:
    data: int
    sof: bool = False
    eof: bool = False


@dataclass(frozen=True)
class Anchor:
    logits: tuple
    dx: int = 0
    dy: int = 0
    dw: int = 0
    dh: int = 0

    def pack(self):
        word = 0
        for cls, logit in enumerate(self.logits):
            word |= (logit & 0xFF) << (8 * cls)
        for index, offset in enumerate((self.dx, self.dy, self.dw, self.dh)):
            word |= (offset & 0xFF) << (64 + 8 * index)
        return word

    @classmethod
    def unpack(cls, word):
        logits = tuple(to_signed(word >> (8 * c), 8) for c in range(8))
        dx, dy, dw, dh = (to_signed(word >> (64 + 8 * k), 8) for k in range(4))
        return cls(logits, dx, dy, dw, dh)


def pack_beat(anchors):
    data = 0
    for lane, anchor in enumerate(anchors):
        if anchor is not None:
            data |= anchor.pack() << (LANE_BITS * lane)
    return data


def frame_beats(anchors, sof_at=0, eof_at=None, extra=0):
    """Beats of one frame from a list of anchors, with optional error marks."""
    words = [pack_beat(anchors[k:k + LANES]) for k in range(0, len(anchors), LANES)]
    words += [0] * extra
    last = len(words) - 1 if eof_at is None else eof_at
    return [Beat(words[b], sof=(b == sof_at), eof=(b == last)) for b in range(last + 1)]


def split_frames(beats):
    """Accepted frames in order. Beats outside a frame without sof are dropped."""
    frames = []
    current = None
    for beat in beats:
        if current is None:
            if not beat.sof:
                continue
            current = []
        current.append(beat)
        if beat.eof:
            frames.append(current)
            current = None
    return frames


# SURVIVORS

@dataclass
class Survivor:
    pointer: int
    position: int
    cls: int
    logit: int
    dx: int
    dy: int
    dw: int
    dh: int

    def record(self):
        word = self.position | (self.cls << 21) | ((self.logit & 0xFF) << 24)
        for index, offset in enumerate((self.dx, self.dy, self.dw, self.dh)):
            word |= (offset & 0xFF) << (32 + 8 * index)
        return word

    def key(self):
        return (((self.logit & 0xFF) ^ 0x80) << 12) | (~self.pointer & 0xFFF)


def best_class(cfg, logits):
    best = None
    for cls, logit in enumerate(logits):
        if logit >= cfg.thr[cls] and (best is None or logit > logits[best]):
            best = cls
    return best


@dataclass
class Ingress:
    survivors: list
    dropped: int
    short: bool
    long: bool
    sof: bool


def ingress(cfg, beats):
    anchors = cfg.anchor_count()
    needed = cfg.beat_count()
    positions = anchor_positions(cfg)
    survivors = []
    dropped = 0
    count = 0

    for index, beat in enumerate(beats[:needed]):
        for lane in range(LANES):
            if LANES * index + lane >= anchors:
                break
            position = next(positions)
            anchor = Anchor.unpack(beat.data >> (LANE_BITS * lane))
            cls = best_class(cfg, anchor.logits)
            if cls is None:
                continue
            if count < MAX_SURVIVORS:
                survivors.append(Survivor(count, position, cls, anchor.logits[cls],
                                          anchor.dx, anchor.dy, anchor.dw, anchor.dh))
            else:
                dropped = min(dropped + 1, DROPPED_MAX)
            count += 1

    return Ingress(survivors, dropped,
                   short=len(beats) < needed,
                   long=len(beats) > needed,
                   sof=any(beat.sof for beat in beats[1:]))


def top_k(cfg, survivors):
    limit = min(cfg.topk, MAX_TOPK)
    ordered = sorted(survivors, key=Survivor.key, reverse=True)
    return ordered[:limit]


# DECODE

@dataclass
class Candidate:
    pointer: int
    position: int
    cls: int
    score: int
    x1: int
    y1: int
    x2: int
    y2: int
    area: int
    sarea: int


def sigmoid_score(cfg, logit):
    x = logit * cfg.logit_scale
    u = min(abs(x), 2047)
    i, f = u >> 4, u & 15
    r = rne(16 * SIG[i] + f * (SIG[i + 1] - SIG[i]), 4)
    return r if x >= 0 else 32768 - r


def size_factor(cfg, offset):
    v = max(-2048, min(703, offset * cfg.size_scale))
    u = v + 2048
    j, f = u >> 4, u & 15
    return rne(16 * EXP[j] + f * (EXP[j + 1] - EXP[j]), 4)


def iou_scale(iou_thr):
    """c = t/(1+t) in Q0.16, rounded from the exact quotient."""
    return rne_ratio(65536 * iou_thr, 256 + iou_thr)


def clamp(value, high):
    return max(0, min(high, value))


def decode(cfg, survivor, scale):
    level = survivor.position >> 19
    x = (survivor.position >> 10) & 0x1FF
    ya = survivor.position & 0x3FF
    y, a = divmod(ya, 3)
    stride = cfg.stride[level]
    n = 3 * level + a

    cx = (256 * x + 128 + survivor.dx * cfg.center_scale) * stride
    cy = (256 * y + 128 + survivor.dy * cfg.center_scale) * stride
    hw = cfg.anchor_w[n] * size_factor(cfg, survivor.dw)
    hh = cfg.anchor_h[n] * size_factor(cfg, survivor.dh)

    x1 = clamp(rne(128 * cx - hw, 11), 16 * cfg.img_w)
    x2 = clamp(rne(128 * cx + hw, 11), 16 * cfg.img_w)
    y1 = clamp(rne(128 * cy - hh, 11), 16 * cfg.img_h)
    y2 = clamp(rne(128 * cy + hh, 11), 16 * cfg.img_h)

    area = (x2 - x1) * (y2 - y1)
    return Candidate(survivor.pointer, survivor.position, survivor.cls,
                     sigmoid_score(cfg, survivor.logit), x1, y1, x2, y2,
                     area, rne(area * scale, 16))


# NMS

def intersection(one, other):
    width = max(0, min(one.x2, other.x2) - max(one.x1, other.x1))
    height = max(0, min(one.y2, other.y2) - max(one.y1, other.y1))
    return width * height


def suppresses(kept, candidate):
    return (kept.cls == candidate.cls
            and intersection(kept, candidate) > candidate.sarea + kept.sarea)


def nms(candidates):
    """Keep flags of the candidates that were decided; the list stops at the 256th keep."""
    kept = []
    flags = []
    for candidate in candidates:
        if len(kept) == MAX_KEPT:
            break
        keep = not any(suppresses(box, candidate) for box in kept)
        flags.append(keep)
        if keep:
            kept.append(candidate)
    return flags


# RECORDS

FIRST_BIT = 125


def detection_record(candidate, first):
    word = candidate.x1 | (candidate.y1 << 16) | (candidate.x2 << 32) | (candidate.y2 << 48)
    word |= candidate.score << 64
    word |= candidate.cls << 80
    word |= candidate.position << 84
    word |= candidate.pointer << 105
    word |= int(first) << FIRST_BIT
    return word | (0b01 << 126)


def summary_record(result, first):
    word = result.detections | (len(result.survivors) << 16) | (result.dropped << 32)
    word |= int(result.short) << 64
    word |= int(result.long) << 65
    word |= int(result.sof) << 66
    word |= int(result.dropped != 0) << 67
    word |= len(result.candidates) << 96
    word |= int(first) << FIRST_BIT
    return word | (0b10 << 126)


@dataclass
class FrameResult:
    survivors: list
    dropped: int
    short: bool
    long: bool
    sof: bool
    candidates: list
    keep: list
    records: list

    @property
    def detections(self):
        return sum(self.keep)


def run_frame(cfg, beats):
    accepted = ingress(cfg, beats)
    scale = iou_scale(cfg.iou_thr)
    candidates = [decode(cfg, survivor, scale) for survivor in top_k(cfg, accepted.survivors)]
    keep = nms(candidates)
    result = FrameResult(accepted.survivors, accepted.dropped, accepted.short,
                         accepted.long, accepted.sof, candidates, keep, [])

    for candidate, kept in zip(candidates, keep):
        if kept:
            first = not result.records
            result.records.append((detection_record(candidate, first), False))
    result.records.append((summary_record(result, not result.records), True))
    return result


def run_frames(cfg, beats):
    return [run_frame(cfg, frame) for frame in split_frames(beats)]


def run(cfg, beats):
    """Output records (det_data, det_last) for every finished frame."""
    return [record for result in run_frames(cfg, beats) for record in result.records]


# HEX FILES

BEAT_DIGITS = 100
RECORD_DIGITS = 33
CHAIN_DIGITS = 108
BEAT_SOF = 384
BEAT_EOF = 385
BEAT_MARK = 386
RECORD_LAST = 128


def write_cfg(path, cfg):
    with open(path, "w") as handle:
        handle.write(f"{cfg.chain_word():0{CHAIN_DIGITS}x}\n")


def read_cfg(path):
    with open(path) as handle:
        return Config.unpack(int(handle.read().split()[0], 16))


def write_beats(path, beats):
    with open(path, "w") as handle:
        for beat in beats:
            line = beat.data | (int(beat.sof) << BEAT_SOF) | (int(beat.eof) << BEAT_EOF)
            handle.write(f"{line | (1 << BEAT_MARK):0{BEAT_DIGITS}x}\n")
        handle.write("0" * BEAT_DIGITS + "\n")


def read_beats(path):
    beats = []
    with open(path) as handle:
        for text in handle:
            line = int(text, 16)
            if not line >> BEAT_MARK & 1:
                break
            beats.append(Beat(line & ((1 << BEAT_BITS) - 1),
                              bool(line >> BEAT_SOF & 1), bool(line >> BEAT_EOF & 1)))
    return beats


def write_records(path, records):
    with open(path, "w") as handle:
        for data, last in records:
            handle.write(f"{data | (int(last) << RECORD_LAST):0{RECORD_DIGITS}x}\n")
        handle.write("0" * RECORD_DIGITS + "\n")


def read_records(path):
    records = []
    with open(path) as handle:
        for text in handle:
            line = int(text, 16)
            if line == 0:
                break
            records.append((line & ((1 << RECORD_BITS) - 1), bool(line >> RECORD_LAST & 1)))
    return records


def describe(data, last):
    if last:
        return (f"summary detections={data & 0xFFFF} survivors={data >> 16 & 0xFFFF} "
                f"dropped={data >> 32 & DROPPED_MAX} flags={data >> 64 & 15:04b} "
                f"candidates={data >> 96 & 0xFFFF} first={data >> FIRST_BIT & 1}")
    corners = [data >> (16 * k) & 0xFFFF for k in range(4)]
    return (f"detection box={corners} score={data >> 64 & 0x7FFF} class={data >> 80 & 7} "
            f"position={data >> 84 & 0x1FFFFF:06x} pointer={data >> 105 & 0xFFF} "
            f"first={data >> FIRST_BIT & 1}")


def main():
    parser = argparse.ArgumentParser(
        description="Reference model of detpost. Reads a configuration and a beat file in the "
                    "formats of tests/cases and writes or checks the expected output records.")
    parser.add_argument("--cfg", help="chain word file (NAME.cfg.hex); reset values if omitted")
    parser.add_argument("--beats", required=True, help="beat file (NAME.beats.hex)")
    parser.add_argument("--out", help="write the expected records to this file")
    parser.add_argument("--check", help="compare with this record file and report the first mismatch")
    parser.add_argument("--list", action="store_true", help="print every record decoded")
    args = parser.parse_args()

    cfg = read_cfg(args.cfg) if args.cfg else Config()
    records = run(cfg, read_beats(args.beats))

    if args.out:
        write_records(args.out, records)
    if args.list:
        for data, last in records:
            print(describe(data, last))
    if args.check:
        expected = read_records(args.check)
        for index, (model, other) in enumerate(zip(records, expected)):
            if model != other:
                print(f"record {index}: model {describe(*model)}")
                print(f"record {index}: file  {describe(*other)}")
                return 1
        if len(records) != len(expected):
            print(f"model gives {len(records)} records, file holds {len(expected)}")
            return 1
        print(f"{len(records)} records match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
