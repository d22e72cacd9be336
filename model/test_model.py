import math
import os
import tempfile
import unittest

import detpost_model as model
import nms_schedule
import tables
from detpost_model import Anchor, Beat, Candidate, Config


def quiet(count):
    return [Anchor((-1,) * 8)] * count


def one_class(cls, logit, **offsets):
    logits = [-1] * 8
    logits[cls] = logit
    return Anchor(tuple(logits), **offsets)


def box(x1, y1, x2, y2, cls=0, iou_thr=128):
    area = (x2 - x1) * (y2 - y1)
    return Candidate(0, 0, cls, 0, x1, y1, x2, y2, area,
                     model.rne(area * model.iou_scale(iou_thr), 16))


class Tables(unittest.TestCase):

    def test_definitions(self):
        self.assertEqual(len(model.SIG), 129)
        self.assertEqual(len(model.EXP), 173)
        for i, value in enumerate(model.SIG):
            self.assertEqual(value, round(32768 / (1 + math.exp(-i / 16))), i)
        for j, value in enumerate(model.EXP):
            self.assertEqual(value, round(4096 * math.exp(j / 16 - 8)), j)

    def test_against_table_helpers(self):
        for scale in (1, 7, 16, 0x0FF, 0xFFF):
            cfg = Config(logit_scale=scale)
            for logit in range(-128, 128):
                self.assertEqual(model.sigmoid_score(cfg, logit),
                                 tables.score(logit * scale, model.SIG))
        for scale in (1, 8, 23, 0xFF):
            cfg = Config(size_scale=scale)
            for offset in range(-128, 128):
                self.assertEqual(model.size_factor(cfg, offset),
                                 tables.factor(offset * scale, model.EXP))

    def test_score_limits(self):
        cfg = Config(logit_scale=0xFFF)
        self.assertEqual(model.sigmoid_score(cfg, 127), 32757)
        self.assertEqual(model.sigmoid_score(cfg, -128), 11)
        self.assertEqual(model.sigmoid_score(cfg, 0), 16384)


class Rounding(unittest.TestCase):

    def test_rne(self):
        cases = {(24, 4): 2, (40, 4): 2, (8, 4): 0, (9, 4): 1, (7, 4): 0,
                 (-8, 4): 0, (-9, 4): -1, (-24, 4): -2, (-40, 4): -2, (-1024, 11): 0,
                 (-3072, 11): -2, (5, 0): 5}
        for (value, shift), expected in cases.items():
            self.assertEqual(model.rne(value, shift), expected, (value, shift))

    def test_score_ties(self):
        cfg = Config(logit_scale=1)
        # i = 1, f = 8: 17151.5 goes up, i = 3, f = 8: 18168.5 goes down
        self.assertEqual(model.sigmoid_score(cfg, 24), 17152)
        self.assertEqual(model.sigmoid_score(cfg, 56), 18168)
        self.assertEqual(model.sigmoid_score(cfg, -24), 32768 - 17152)
        self.assertEqual(model.sigmoid_score(cfg, -56), 32768 - 18168)

    def test_factor_ties(self):
        cfg = Config(size_scale=8)
        # j = 120, f = 8: 2564.5 goes down, j = 123, f = 8: 3093.5 goes up
        self.assertEqual(model.size_factor(cfg, -15), 2564)
        self.assertEqual(model.size_factor(cfg, -9), 3094)
        self.assertEqual(model.size_factor(cfg, 0), 4096)

    def test_factor_clamp(self):
        cfg = Config(size_scale=255)
        self.assertEqual(model.size_factor(cfg, -128), model.EXP[0])
        top = model.rne(16 * model.EXP[171] + 15 * (model.EXP[172] - model.EXP[171]), 4)
        self.assertEqual(model.size_factor(cfg, 127), top)
        self.assertEqual(model.size_factor(Config(size_scale=0), 127), 4096)

    def test_iou_scale(self):
        self.assertEqual(model.iou_scale(128), 21845)
        self.assertEqual(model.iou_scale(77), 15154)
        self.assertEqual(model.iou_scale(0), 0)
        for t in range(256):
            exact = 65536 * t / (256 + t)
            self.assertLessEqual(abs(model.iou_scale(t) - exact), 0.5)

    def test_corner_ties(self):
        cfg = Config(center_scale=1)
        position = (10 << 10) | 0
        survivor = model.Survivor(0, position, 0, 0, 1, 0, 0, 0)
        candidate = model.decode(cfg, survivor, 0)
        # 128 cx = 1344.5 x 2048, half width 256 x 2048, both corners down to even
        self.assertEqual((candidate.x1, candidate.x2), (1088, 1600))
        survivor.dx = 3
        candidate = model.decode(cfg, survivor, 0)
        self.assertEqual((candidate.x1, candidate.x2), (1090, 1602))

    def test_sarea_ties(self):
        cfg = Config(anchor_w=[32, 96] + [128] * 7, anchor_h=[64] * 9)
        position = (1 << 10) | 3
        narrow = model.decode(cfg, model.Survivor(0, position, 0, 0, 0, 0, 0, 0), 21845)
        self.assertEqual((narrow.x1, narrow.y1, narrow.x2, narrow.y2), (128, 64, 256, 320))
        self.assertEqual(narrow.area, 32768)
        self.assertEqual(narrow.sarea, 10922)
        wide = model.decode(cfg, model.Survivor(0, position + 1, 0, 0, 0, 0, 0, 0), 21845)
        self.assertEqual(wide.area, 98304)
        self.assertEqual(wide.sarea, 32768)


class HandBoxes(unittest.TestCase):

    def test_one_anchor(self):
        cfg = Config(grid_w=[1, 0, 0], grid_h=[1, 0, 0])
        beats = model.frame_beats([one_class(0, 10)] + quiet(2))
        self.assertEqual(len(beats), 1)
        records = model.run(cfg, beats)

        detection = 320 << 32 | 320 << 48 | 21344 << 64 | 1 << 125 | 1 << 126
        summary = 1 | 1 << 16 | 1 << 96 | 2 << 126
        self.assertEqual(records, [(detection, False), (summary, True)])

    def test_every_format(self):
        cfg = Config(grid_w=[1, 3, 1], grid_h=[1, 2, 1], logit_scale=0x018,
                     center_scale=0x20, size_scale=8, img_w=200, img_h=150, iou_thr=77)
        anchors = quiet(24)
        anchors[19] = one_class(5, 1, dx=5, dy=-3, dw=-15, dh=-9)
        result = model.run_frames(cfg, model.frame_beats(anchors))[0]
        self.assertEqual(len(result.survivors), 1)
        candidate = result.candidates[0]

        # level 1, x = 2, y = 1, a = 1, so ya = 4
        self.assertEqual(candidate.position, 0x80804)
        # x = 24, i = 1, f = 8: a tie that goes up
        self.assertEqual(candidate.score, 17152)
        # cx = 800 x 16, half width 384 x 2564, x1 = 319.25, x2 = 1280.75
        self.assertEqual((candidate.x1, candidate.x2), (319, 1281))
        # cy = 288 x 16, half height 192 x 3094, y1 = -2.06 clamps to 0, y2 = 578.06
        self.assertEqual((candidate.y1, candidate.y2), (0, 578))
        self.assertEqual(candidate.area, 962 * 578)
        self.assertEqual(candidate.sarea, 128573)

        data, last = result.records[0]
        self.assertFalse(last)
        self.assertEqual(data, 319 | 1281 << 32 | 578 << 48 | 17152 << 64 | 5 << 80
                         | 0x80804 << 84 | 1 << 125 | 1 << 126)

    def test_iou_threshold(self):
        # 10 px squares at t = 0.5: sarea 8533 each, so the limit is an intersection of 17066
        kept = box(0, 0, 160, 160)
        self.assertEqual(kept.sarea, 8533)
        above = box(53, 0, 213, 160)
        below = box(54, 0, 214, 160)
        self.assertEqual(model.intersection(kept, above), 17120)
        self.assertEqual(model.intersection(kept, below), 16960)
        self.assertTrue(model.suppresses(kept, above))
        self.assertFalse(model.suppresses(kept, below))
        self.assertFalse(model.suppresses(kept, box(53, 0, 213, 160, cls=1)))
        self.assertEqual(model.nms([kept, above, below]), [True, False, True])

    def test_equal_is_kept(self):
        first = Candidate(0, 0, 2, 0, 0, 0, 100, 100, 10000, 2500)
        second = Candidate(1, 0, 2, 0, 50, 0, 150, 100, 10000, 2500)
        self.assertEqual(model.intersection(first, second), 5000)
        self.assertFalse(model.suppresses(first, second))
        second.sarea = 2499
        self.assertTrue(model.suppresses(first, second))

    def test_disjoint_and_touching(self):
        kept = box(0, 0, 160, 160, iou_thr=0)
        self.assertEqual(kept.sarea, 0)
        self.assertFalse(model.suppresses(kept, box(160, 0, 320, 160, iou_thr=0)))
        self.assertTrue(model.suppresses(kept, box(159, 0, 320, 160, iou_thr=0)))


class Ingress(unittest.TestCase):

    def test_thresholds_and_class(self):
        cfg = Config(grid_w=[2, 0, 0], grid_h=[1, 0, 0], thr=[-5, 0, 3, 3, 127, -20, 0, 0])
        low = -100
        anchors = [
            Anchor((-5, low, low, low, low, low, low, low)),
            Anchor((-6, low, low, low, low, low, low, low)),
            Anchor((-10, -1, 2, 2, 100, -20, low, low)),
            Anchor((0, 7, 7, 7, low, low, low, low)),
            Anchor((low, low, low, low, 127, -128, low, low)),
            Anchor((1, 1, 2, 2, 2, 2, 2, 2)),
        ]
        result = model.ingress(cfg, model.frame_beats(anchors))
        picked = [(s.pointer, s.position, s.cls, s.logit) for s in result.survivors]
        self.assertEqual(picked, [(0, 0, 0, -5), (1, 2, 5, -20), (2, 1 << 10, 1, 7),
                                  (3, 1 << 10 | 1, 4, 127), (4, 1 << 10 | 2, 5, 2)])

    def test_frames_and_flags(self):
        cfg = Config(grid_w=[2, 0, 0], grid_h=[1, 0, 0])
        anchors = [one_class(0, 4)] * 6
        normal = model.frame_beats(anchors)
        stray = [Beat(normal[0].data), Beat(normal[1].data, eof=True)]

        frames = model.split_frames(stray + normal + stray)
        self.assertEqual(len(frames), 1)
        result = model.run_frame(cfg, frames[0])
        self.assertEqual((len(result.survivors), result.short, result.long, result.sof),
                         (6, False, False, False))

        short = model.run_frame(cfg, model.frame_beats(anchors, eof_at=0))
        self.assertEqual((len(short.survivors), short.short, short.long), (4, True, False))

        long = model.run_frame(cfg, model.frame_beats(anchors, extra=2))
        self.assertEqual((len(long.survivors), long.short, long.long), (6, False, True))

        marked = [normal[0], Beat(normal[1].data, sof=True, eof=True)]
        inside = model.run_frame(cfg, marked)
        self.assertEqual((len(inside.survivors), inside.sof), (6, True))

        summary = inside.records[-1][0]
        self.assertEqual(summary >> 64 & 15, 0b0100)
        self.assertEqual(long.records[-1][0] >> 64 & 15, 0b0010)
        self.assertEqual(short.records[-1][0] >> 64 & 15, 0b0001)

    def test_unfinished_frame(self):
        cfg = Config(grid_w=[2, 0, 0], grid_h=[1, 0, 0])
        beats = model.frame_beats([one_class(0, 4)] * 6)
        self.assertEqual(model.run(cfg, beats[:1]), [])

    def test_overflow(self):
        cfg = Config(grid_w=[37, 1, 1], grid_h=[37, 1, 1], thr=[-128] * 8, topk=8)
        anchors = [one_class(n % 8, (n * 37) % 256 - 128) for n in range(cfg.anchor_count())]
        result = model.run_frame(cfg, model.frame_beats(anchors))
        self.assertEqual(len(result.survivors), 4096)
        self.assertEqual(result.dropped, cfg.anchor_count() - 4096)
        self.assertEqual(result.survivors[-1].pointer, 4095)
        summary = result.records[-1][0]
        self.assertEqual(summary >> 16 & 0xFFFF, 4096)
        self.assertEqual(summary >> 32 & 0xFFFFF, 17)
        self.assertEqual(summary >> 67 & 1, 1)


class TopK(unittest.TestCase):

    def test_record_and_key(self):
        survivor = model.Survivor(5, 0x80804, 5, -3, 1, -2, 3, -4)
        self.assertEqual(survivor.record(), 0xFC03FE01FDA80804)
        self.assertEqual(survivor.key(), 0x7DFFA)

    def test_order_and_limit(self):
        cfg = Config(grid_w=[4, 0, 0], grid_h=[1, 0, 0], topk=5)
        logits = [3, 9, 3, 9, 1, 3, 9, 0, 3, 3, 9, 3]
        anchors = [one_class(n % 3, logit) for n, logit in enumerate(logits)]
        result = model.run_frame(cfg, model.frame_beats(anchors))
        self.assertEqual([c.pointer for c in result.candidates], [1, 3, 6, 10, 0])
        self.assertEqual(result.records[-1][0] >> 96 & 0xFFFF, 5)

    def test_topk_zero_and_large(self):
        cfg = Config(grid_w=[4, 0, 0], grid_h=[1, 0, 0], topk=0)
        anchors = [one_class(0, 5)] * 12
        result = model.run_frame(cfg, model.frame_beats(anchors))
        self.assertEqual((result.candidates, result.records[0][1]), ([], True))
        self.assertEqual(result.records[0][0] >> 125 & 1, 1)
        survivors = [model.Survivor(n, 0, 0, 0, 0, 0, 0, 0) for n in range(1100)]
        self.assertEqual(len(model.top_k(Config(topk=2047), survivors)), 1024)
        self.assertEqual(len(model.top_k(Config(topk=1025), survivors)), 1024)
        self.assertEqual(len(model.top_k(Config(topk=1000), survivors)), 1000)


class Kept256(unittest.TestCase):

    def test_stop(self):
        candidates = [box(16 * (n % 40), 16 * (n // 40), 16 * (n % 40) + 8, 16 * (n // 40) + 8)
                      for n in range(300)]
        keep = model.nms(candidates)
        self.assertEqual(len(keep), 256)
        self.assertTrue(all(keep))


class ConfigWord(unittest.TestCase):

    def test_reset_fields(self):
        word = Config().chain_word()
        self.assertEqual(word >> 64 & 0xFF, 8)
        self.assertEqual(word >> 72 & 0xFF, 16)
        self.assertEqual(word >> 80 & 0xFF, 32)
        self.assertEqual(word >> 88 & 0x1FF, 240)
        self.assertEqual(word >> 133 & 0x1FF, 34)
        self.assertEqual(word >> 142 & 0xFFF, 128)
        self.assertEqual(word >> (142 + 12 * 8) & 0xFFF, 96 << 2)
        self.assertEqual(word >> (250 + 12 * 8) & 0xFFF, 192 << 2)
        self.assertEqual(word >> 358 & 0xFFF, 0x010)
        self.assertEqual(word >> 386 & 0xFFF, 1920)
        self.assertEqual(word >> 410 & 0x7FF, 1024)
        self.assertEqual(word >> 421 & 0xFF, 0x80)
        self.assertEqual(word >> 429, 0)
        self.assertEqual(Config().anchor_count(), 127800)

    def test_round_trip(self):
        cfg = Config(thr=[-128, -1, 0, 1, 127, -5, 5, 0], topk=2047, iou_thr=255)
        word = cfg.chain_word(refused=1, busy=1)
        self.assertEqual(word >> 429, 0b011)
        self.assertEqual(Config.unpack(word), cfg)
        self.assertEqual(word & ((1 << 429) - 1), cfg.pack())


class HexFiles(unittest.TestCase):

    def test_round_trip(self):
        cfg = Config(grid_w=[2, 1, 1], grid_h=[1, 1, 1], thr=[-3] * 8)
        beats = model.frame_beats([one_class(n % 8, n - 6, dx=n, dy=-n) for n in range(12)])
        records = model.run(cfg, beats)
        with tempfile.TemporaryDirectory() as folder:
            names = [os.path.join(folder, name) for name in ("a.cfg.hex", "a.beats.hex", "a.out.hex")]
            model.write_cfg(names[0], cfg)
            model.write_beats(names[1], beats)
            model.write_records(names[2], records)
            with open(names[0]) as handle:
                self.assertEqual(len(handle.read().strip()), 108)
            with open(names[1]) as handle:
                lines = handle.read().split()
            self.assertEqual(len(lines), len(beats) + 1)
            self.assertTrue(all(len(line) == 100 for line in lines))
            self.assertEqual(model.read_cfg(names[0]), cfg)
            self.assertEqual(model.read_beats(names[1]), beats)
            self.assertEqual(model.read_records(names[2]), records)


class Schedule(unittest.TestCase):

    def test_single_rows(self):
        schedule = nms_schedule.simulate([True, False, True])
        self.assertEqual(schedule.cycles, 3 + nms_schedule.DECISION_LATENCY)
        self.assertEqual(schedule.kept, 2)

    def test_review_pattern(self):
        schedule = nms_schedule.simulate(nms_schedule.review_pattern())
        self.assertEqual(schedule.max_rows_held, 2)
        with self.assertRaises(nms_schedule.RowOverflow):
            nms_schedule.simulate(nms_schedule.review_pattern(), flop_rows=1)

    def test_short_patterns(self):
        self.assertLessEqual(nms_schedule.check_patterns(2, 10, 20, 300, 3), 2)

    def test_rate_cycles(self):
        self.assertEqual(nms_schedule.rate_cycles([True]), 0)
        # kept before each later candidate: 1, 1, 2, 3, 4, 5 gives 1, 1, 1, 1, 1, 2
        self.assertEqual(nms_schedule.rate_cycles([True, False, True, True, True, True, True]), 7)


if __name__ == "__main__":
    unittest.main()
