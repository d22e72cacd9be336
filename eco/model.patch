diff --git a/model/detpost_model.py b/model/detpost_model.py
index b97faf9..8849598 100644
--- a/model/detpost_model.py
+++ b/model/detpost_model.py
@@ -36,6 +36,7 @@ FIELDS = (
 )
 STATUS_REFUSED = 429
 STATUS_BUSY = 430
+NMS_ANY_CLASS = 431
 
 SIG = tables.sig_table()
 EXP = tables.exp_table()
@@ -84,6 +85,7 @@ class Config:
     img_h: int = 1080
     topk: int = 1024
     iou_thr: int = 0x80
+    nms_any_class: int = 0
 
     def pack(self):
         """The 429 configuration bits of the hold register."""
@@ -98,7 +100,8 @@ class Config:
 
     def chain_word(self, refused=0, busy=0):
         """The 432-bit ring chain as it reads after a capture."""
-        return self.pack() | (refused << STATUS_REFUSED) | (busy << STATUS_BUSY)
+        word = self.pack() | (refused << STATUS_REFUSED) | (busy << STATUS_BUSY)
+        return word | ((self.nms_any_class & 1) << NMS_ANY_CLASS)
 
     @classmethod
     def unpack(cls, word):
@@ -110,6 +113,7 @@ class Config:
                 item = (word >> (low + index * width)) & ((1 << width) - 1)
                 items.append(to_signed(item, width) if signed else item)
             values[name] = items if count > 1 else items[0]
+        values["nms_any_class"] = word >> NMS_ANY_CLASS & 1
         return cls(**values)
 
     def anchor_count(self):
@@ -340,19 +344,19 @@ def intersection(one, other):
     return width * height
 
 
-def suppresses(kept, candidate):
-    return (kept.cls == candidate.cls
+def suppresses(kept, candidate, any_class=0):
+    return ((any_class or kept.cls == candidate.cls)
             and intersection(kept, candidate) > candidate.sarea + kept.sarea)
 
 
-def nms(candidates):
+def nms(candidates, any_class=0):
     """Keep flags of the candidates that were decided; the list stops at the 256th keep."""
     kept = []
     flags = []
     for candidate in candidates:
         if len(kept) == MAX_KEPT:
             break
-        keep = not any(suppresses(box, candidate) for box in kept)
+        keep = not any(suppresses(box, candidate, any_class) for box in kept)
         flags.append(keep)
         if keep:
             kept.append(candidate)
@@ -405,7 +409,7 @@ def run_frame(cfg, beats):
     accepted = ingress(cfg, beats)
     scale = iou_scale(cfg.iou_thr)
     candidates = [decode(cfg, survivor, scale) for survivor in top_k(cfg, accepted.survivors)]
-    keep = nms(candidates)
+    keep = nms(candidates, cfg.nms_any_class)
     result = FrameResult(accepted.survivors, accepted.dropped, accepted.short,
                          accepted.long, accepted.sof, candidates, keep, [])
 
diff --git a/model/make_cases.py b/model/make_cases.py
index e5f2180..ede4b3b 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -2,6 +2,8 @@
 import argparse
 import random
 import sys
+from dataclasses import replace
+from functools import partial
 from pathlib import Path
 
 import detpost_model as model
@@ -108,12 +110,12 @@ def topk_zero():
     return cfg, model.frame_beats(anchors)
 
 
-def kept256():
+def kept256(rows=10):
     # Anchors of 4 px at a stride of 8 px overlap only within one location,
     # so about 50 boxes are suppressed and still more than 256 are kept.
     small = [16, 24, 12]
     tall = [16, 12, 24]
-    cfg = Config(grid_w=[12, 1, 1], grid_h=[10, 1, 1], thr=[-100] * 8,
+    cfg = Config(grid_w=[12, 1, 1], grid_h=[rows, 1, 1], thr=[-100] * 8,
                  anchor_w=small * 3, anchor_h=tall * 3, size_scale=0x10, iou_thr=0x40)
     generator = random.Random(16)
     anchors = []
@@ -280,6 +282,135 @@ def nms_boundary():
     return cfg, beats
 
 
+# SUPPRESSION ACROSS CLASSES
+
+def placed_config(shapes, grid_w=(1, 1, 1)):
+    """Every level has a stride of 128 and the centre scale is 2, so one offset step
+    moves a box centre by 1 px. An anchor size of 4n decodes to a box of n px."""
+    return Config(grid_w=list(grid_w), grid_h=[1, 1, 1], stride=[128] * 3, thr=[0] * 8,
+                  anchor_w=[4 * width for width, _ in shapes],
+                  anchor_h=[4 * height for _, height in shapes], center_scale=2)
+
+
+def placed(cfg, boxes):
+    """Anchors of one frame from (class, logit, x, y) in arrival order, x and y being
+    the centre in pixels. None leaves an anchor below every threshold."""
+    anchors = []
+    for position, box in zip(model.anchor_positions(cfg), boxes):
+        if box is None:
+            anchors.append(Anchor((-128,) * 8))
+            continue
+        cls, logit, x, y = box
+        dx = x - (128 * (position >> 10 & 0x1FF) + 64)
+        dy = y - (128 * ((position & 0x3FF) // 3) + 64)
+        if not (-128 <= dx < 128 and -128 <= dy < 128):
+            raise ValueError(f"box at {x}, {y} is out of reach of its anchor")
+        anchors.append(single(cls, logit, dx=dx, dy=dy))
+    anchors += [Anchor((-128,) * 8)] * (cfg.anchor_count() - len(anchors))
+    return padded(anchors, Anchor((127,) * 8))
+
+
+def check_modes(cfg, beats, aware, agnostic):
+    """Compare the anchor numbers kept in each frame, in top-k order, in both modes."""
+    numbers = {position: number for number, position in enumerate(model.anchor_positions(cfg))}
+    for any_class, expected in ((0, aware), (1, agnostic)):
+        results = model.run_frames(replace(cfg, nms_any_class=any_class), beats)
+        kept = [[numbers[candidate.position]
+                 for candidate, keep in zip(result.candidates, result.keep) if keep]
+                for result in results]
+        if kept != expected:
+            raise AssertionError(f"nms_any_class {any_class} keeps {kept}, expected {expected}")
+
+
+def mode_pairs(any_class):
+    shapes = [(48, 48), (64, 40), (40, 64), (48, 48), (56, 56), (40, 40), (48, 48), (64, 64),
+              (40, 40)]
+    cfg = placed_config(shapes, grid_w=(2, 1, 1))
+    boxes = [
+        (2, 100, 40, 40),
+        (3, 80, 60, 150),
+        (1, 88, 140, 52),
+        (1, 90, 200, 60),
+        (1, 60, 204, 60),
+        (4, 50, 200, 64),
+        (7, 70, 44, 42),
+        (0, 85, 62, 150),
+        (5, 75, 150, 150),
+        (0, 95, 140, 40),
+        (6, 65, 170, 150),
+        (1, 55, 140, 64),
+    ]
+    beats = model.frame_beats(placed(cfg, boxes))
+    check_modes(cfg, beats, [[0, 9, 3, 2, 7, 1, 8, 6, 10, 5]], [[0, 9, 3, 7, 8, 10, 11]])
+    return replace(cfg, nms_any_class=any_class), beats
+
+
+def mode_e2(any_class):
+    shapes = [(100, 100), (32, 32), (32, 32), (100, 60), (32, 32), (60, 100), (32, 32),
+              (60, 100), (32, 32)]
+    cfg = placed_config(shapes)
+    boxes = [(1, 90, 64, 64), None, None, (0, 100, 64, 44), None, (1, 70, 84, 64), None,
+             (1, 80, 44, 64)]
+    beats = model.frame_beats(placed(cfg, boxes))
+    check_modes(cfg, beats, [[3, 0]], [[3, 7, 5]])
+    return replace(cfg, nms_any_class=any_class), beats
+
+
+def mode_hazard(any_class):
+    cfg = placed_config([(32, 32)] * 9)
+
+    # three pairs on adjacent candidates
+    frames = [[(5, 90, 114, 34), (1, 60, 110, 110), (0, 120, 30, 30), (3, 70, 34, 114),
+               (7, 80, 30, 110), (4, 50, 170, 170), (1, 110, 34, 34), (0, 40, 170, 30),
+               (2, 100, 110, 30)]]
+    aware = [[2, 6, 8, 0, 4, 3, 1, 5, 7]]
+    agnostic = [[2, 8, 4, 1, 5, 7]]
+
+    # one pair each 2, 3 and 4 candidates apart
+    fillers = [(120, 40), (40, 120), (120, 120)]
+    for apart in (2, 3, 4):
+        boxes = [(apart, 100, 40, 40)]
+        boxes += [(5 - index, 90 - 10 * index, x, y)
+                  for index, (x, y) in enumerate(fillers[:apart - 1])]
+        boxes += [(apart + 3, 60, 44, 44), (2, 20, 170, 170)]
+
+        # score order runs against arrival order
+        frames.append(boxes[::-1])
+        slots = list(reversed(range(len(boxes))))
+        aware.append(slots)
+        agnostic.append(slots[:apart] + slots[apart + 1:])
+
+    beats = [beat for boxes in frames for beat in model.frame_beats(placed(cfg, boxes))]
+    check_modes(cfg, beats, aware, agnostic)
+    return replace(cfg, nms_any_class=any_class), beats
+
+
+def any_class_kept256():
+    # One more row than kept256, because suppression across classes removes
+    # about twice as many boxes.
+    cfg, beats = kept256(rows=11)
+    cfg = replace(cfg, nms_any_class=1)
+    result = model.run_frame(cfg, beats)
+    if result.detections != 256 or len(result.keep) == len(result.candidates):
+        raise AssertionError(f"{result.detections} kept of {len(result.candidates)} candidates")
+
+    kept = []
+    across = 0
+    for candidate, keep in zip(result.candidates, result.keep):
+        if keep:
+            kept.append(candidate)
+        elif not any(model.suppresses(box, candidate) for box in kept):
+            across += 1
+    if not across:
+        raise AssertionError("no box is suppressed by a box of another class alone")
+    return cfg, beats
+
+
+def any_class(build):
+    cfg, beats = build()
+    return replace(cfg, nms_any_class=1), beats
+
+
 CASES = (
     ("ties", ties, "Equal logits across classes and anchors, so the order falls to the anchor "
      "number and the class to the lower number. K cuts inside a group of equal keys, and "
@@ -306,8 +437,32 @@ CASES = (
      "an sarea nearest a rounding tie is used."),
 )
 
+MODE_CASES = (
+    ("class_aware_pairs", partial(mode_pairs, 0), "Objects that two overlapping anchors score in "
+     "two classes, a pair of one class, a pair of two classes below the threshold and a chain of "
+     "three boxes. Ten of the twelve boxes are kept."),
+    ("any_class_pairs", partial(mode_pairs, 1), "The beats of class_aware_pairs. Each object "
+     "scored in two classes leaves one box, and seven boxes are kept."),
+    ("class_aware_e2", partial(mode_e2, 0), "Boxes A (class 0), B, C and D (class 1) in top-k "
+     "order, where A and B, B and C, and B and D overlap above the threshold and no other pair "
+     "does. A and B are kept."),
+    ("any_class_e2", partial(mode_e2, 1), "The beats of class_aware_e2. A suppresses B, which "
+     "then no longer suppresses C and D, so A, C and D are kept."),
+    ("class_aware_hazard", partial(mode_hazard, 0), "Candidates that overlap a box of another "
+     "class kept just before them: three pairs of adjacent candidates in the first frame, then "
+     "one pair 2, 3 and 4 candidates apart in each further frame. Every box is kept."),
+    ("any_class_hazard", partial(mode_hazard, 1), "The beats of class_aware_hazard. The later "
+     "box of each pair is suppressed."),
+    ("any_class_kept256", any_class_kept256, "Anchors as in kept256 with one more row. NMS "
+     "reaches 256 kept boxes with candidates left, and some boxes are suppressed only by a box "
+     "of another class."),
+    ("any_class_topk_zero", partial(any_class, topk_zero), "The beats of topk_zero."),
+    ("any_class_zero_survivors", partial(any_class, zero_survivors), "The beats of "
+     "zero_survivors."),
+)
+
 
-def readme(rows):
+def readme(rows, mode_rows):
     lines = [
         "Directed test cases",
         "===================",
@@ -339,18 +494,35 @@ def readme(rows):
         "-----",
         "",
     ]
+    lines += table(rows)
+    lines += [
+        "Suppression modes",
+        "-----------------",
+        "",
+        "The cases below load ``nms_any_class`` (bit 431 of the chain word) with",
+        "the value in column 431. Every case above leaves it at 0. Cases whose",
+        "names differ only in the prefix ``class_aware_`` or ``any_class_`` have",
+        "the same beats.",
+        "",
+    ]
+    lines += table(mode_rows, mode=True)
+    return "\n".join(lines)
+
+
+def table(rows, mode=False):
     width = max(len(row[0]) for row in rows) + 4
-    rule = f"{'=' * width}  =====  ======  =======  {'=' * 60}"
-    lines += [rule, f"{'case':<{width}}  beats  frames  records  content", rule]
-    for name, beats, frames, records, text in rows:
+    head = "431  " if mode else ""
+    rule = f"{'=' * width}  {'===  ' if mode else ''}=====  ======  =======  {'=' * 60}"
+    lines = [rule, f"{'case':<{width}}  {head}beats  frames  records  content", rule]
+    for name, any_class, beats, frames, records, text in rows:
         label = f"``{name}``"
-        counts = f"{beats:>5}  {frames:>6}  {records:>7}"
+        counts = f"{any_class:>3}  " if mode else ""
+        counts += f"{beats:>5}  {frames:>6}  {records:>7}"
         for part in wrap(text, 60):
             lines.append(f"{label:<{width}}  {counts}  {part}")
             label = ""
             counts = " " * len(counts)
-    lines += [rule, ""]
-    return "\n".join(lines)
+    return lines + [rule, ""]
 
 
 def wrap(text, width):
@@ -377,11 +549,11 @@ def main():
 
     rows = []
     stale = []
-    for name, build, text in CASES:
+    for name, build, text in CASES + MODE_CASES:
         cfg, beats = build()
         results = model.run_frames(cfg, beats)
         records = [record for result in results for record in result.records]
-        rows.append((name, len(beats), len(results), len(records), text))
+        rows.append((name, cfg.nms_any_class, len(beats), len(results), len(records), text))
 
         files = {
             f"{name}.cfg.hex": (model.write_cfg, cfg),
@@ -405,7 +577,7 @@ def main():
         print(f"{name}: {len(beats)} beats, {len(records)} records, "
               f"detections/candidates/survivors {summaries}")
 
-    text = readme(rows)
+    text = readme(rows[:len(CASES)], rows[len(CASES):])
     path = args.dir / "README.rst"
     if args.check:
         if not path.exists() or path.read_text() != text:
diff --git a/model/test_model.py b/model/test_model.py
index ca963a4..617059d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,9 +1,12 @@
 import math
 import os
+import random
 import tempfile
 import unittest
+from dataclasses import replace
 
 import detpost_model as model
+import make_cases
 import nms_schedule
 import tables
 from detpost_model import Anchor, Beat, Candidate, Config
@@ -166,6 +169,16 @@ class HandBoxes(unittest.TestCase):
         self.assertFalse(model.suppresses(kept, box(53, 0, 213, 160, cls=1)))
         self.assertEqual(model.nms([kept, above, below]), [True, False, True])
 
+    def test_any_class(self):
+        kept = box(0, 0, 160, 160, cls=3)
+        above = box(53, 0, 213, 160, cls=5)
+        below = box(54, 0, 214, 160, cls=5)
+        self.assertFalse(model.suppresses(kept, above, any_class=0))
+        self.assertTrue(model.suppresses(kept, above, any_class=1))
+        self.assertFalse(model.suppresses(kept, below, any_class=1))
+        self.assertEqual(model.nms([kept, above, below], any_class=0), [True, True, False])
+        self.assertEqual(model.nms([kept, above, below], any_class=1), [True, False, True])
+
     def test_equal_is_kept(self):
         first = Candidate(0, 0, 2, 0, 0, 0, 100, 100, 10000, 2500)
         second = Candidate(1, 0, 2, 0, 50, 0, 150, 100, 10000, 2500)
@@ -281,6 +294,84 @@ class Kept256(unittest.TestCase):
         self.assertTrue(all(keep))
 
 
+class Modes(unittest.TestCase):
+
+    def test_e2_counts(self):
+        # B covers 100 x 100 px, A its top 60 %, C its left and D its right 60 %
+        a = box(0, 0, 1600, 960, cls=0)
+        b = box(0, 0, 1600, 1600, cls=1)
+        c = box(0, 0, 960, 1600, cls=1)
+        d = box(640, 0, 1600, 1600, cls=1)
+        self.assertEqual(model.nms([a, b, c, d], any_class=0), [True, True, False, False])
+        self.assertEqual(model.nms([a, b, c, d], any_class=1), [True, False, True, True])
+
+    def test_e2_cases(self):
+        for any_class, detections in ((0, 2), (1, 3)):
+            cfg, beats = make_cases.mode_e2(any_class)
+            self.assertEqual(cfg.nms_any_class, any_class)
+            records = model.run(cfg, beats)
+            self.assertEqual(len(records), detections + 1)
+            self.assertEqual(records[-1][0] & 0xFFFF, detections)
+            self.assertEqual(records[-1][0] >> 96 & 0xFFFF, 4)
+
+    def test_agnostic_ignores_class(self):
+        generator = random.Random(5)
+        differ = 0
+        for _ in range(50):
+            candidates = []
+            for _ in range(30):
+                x, y = generator.randrange(0, 800), generator.randrange(0, 800)
+                width, height = generator.randrange(16, 320), generator.randrange(16, 320)
+                candidates.append(box(x, y, x + width, y + height, cls=generator.randrange(3)))
+            one_class = [replace(candidate, cls=0) for candidate in candidates]
+            agnostic = model.nms(candidates, any_class=1)
+            self.assertEqual(agnostic, model.nms(one_class, any_class=0))
+            self.assertEqual(agnostic, model.nms(one_class, any_class=1))
+            differ += agnostic != model.nms(candidates, any_class=0)
+        self.assertGreater(differ, 10)
+
+    def test_field_zero_keeps_cases(self):
+        folder = make_cases.ROOT / "tests" / "cases"
+        for name, _, _ in make_cases.CASES:
+            with self.subTest(case=name):
+                cfg = model.read_cfg(folder / f"{name}.cfg.hex")
+                self.assertEqual(cfg.nms_any_class, 0)
+                records = model.run(cfg, model.read_beats(folder / f"{name}.beats.hex"))
+                self.assertEqual(records, model.read_records(folder / f"{name}.out.hex"))
+
+    def test_mode_cases(self):
+        counts = {
+            "class_aware_pairs": (0, [10]),
+            "any_class_pairs": (1, [7]),
+            "class_aware_e2": (0, [2]),
+            "any_class_e2": (1, [3]),
+            "class_aware_hazard": (0, [9, 4, 5, 6]),
+            "any_class_hazard": (1, [6, 3, 4, 5]),
+            "any_class_kept256": (1, [256]),
+            "any_class_topk_zero": (1, [0]),
+            "any_class_zero_survivors": (1, [0, 0]),
+        }
+        self.assertEqual([name for name, _, _ in make_cases.MODE_CASES], list(counts))
+        for name, build, _ in make_cases.MODE_CASES:
+            with self.subTest(case=name):
+                cfg, beats = build()
+                results = model.run_frames(cfg, beats)
+                any_class, detections = counts[name]
+                self.assertEqual(cfg.nms_any_class, any_class)
+                self.assertEqual([result.detections for result in results], detections)
+
+    def test_shared_beats(self):
+        for name, build in (("topk_zero", make_cases.topk_zero),
+                            ("zero_survivors", make_cases.zero_survivors)):
+            cfg, beats = build()
+            agnostic, same = make_cases.any_class(build)
+            self.assertEqual(same, beats)
+            self.assertEqual(agnostic, replace(cfg, nms_any_class=1))
+            self.assertEqual(model.run(agnostic, beats), model.run(cfg, beats), name)
+        kept = model.run_frame(*make_cases.any_class_kept256())
+        self.assertLess(len(kept.keep), len(kept.candidates))
+
+
 class ConfigWord(unittest.TestCase):
 
     def test_reset_fields(self):
@@ -307,11 +398,22 @@ class ConfigWord(unittest.TestCase):
         self.assertEqual(Config.unpack(word), cfg)
         self.assertEqual(word & ((1 << 429) - 1), cfg.pack())
 
+    def test_any_class_bit(self):
+        cfg = Config(topk=7, nms_any_class=1)
+        self.assertEqual(cfg.pack(), replace(cfg, nms_any_class=0).pack())
+        self.assertLess(cfg.pack(), 1 << 429)
+        self.assertEqual(cfg.chain_word(), cfg.pack() | 1 << 431)
+        self.assertEqual(cfg.chain_word(refused=1) >> 429, 0b101)
+        self.assertEqual(cfg.chain_word(busy=1) >> 429, 0b110)
+        self.assertEqual(Config.unpack(cfg.chain_word(refused=1, busy=1)), cfg)
+        self.assertEqual(Config.unpack(1 << 431), replace(Config.unpack(0), nms_any_class=1))
+        self.assertEqual(Config.unpack(0b011 << 429).nms_any_class, 0)
+
 
 class HexFiles(unittest.TestCase):
 
     def test_round_trip(self):
-        cfg = Config(grid_w=[2, 1, 1], grid_h=[1, 1, 1], thr=[-3] * 8)
+        cfg = Config(grid_w=[2, 1, 1], grid_h=[1, 1, 1], thr=[-3] * 8, nms_any_class=1)
         beats = model.frame_beats([one_class(n % 8, n - 6, dx=n, dy=-n) for n in range(12)])
         records = model.run(cfg, beats)
         with tempfile.TemporaryDirectory() as folder:
