Bench: stale IoU threshold in the decoder
=========================================

The first sign-off bench run on the integrated RTL passed the workload,
the 8 MP frame and the error frames, and failed six runs on detection
records.

::

    FAIL  bench  7 of 13 items passed
      run/test=cases: record 62 differs, after: case clamp
      run/test=random,seed=1: record 264 differs ... K 2033 iou_thr 0
      run/test=config: record 759 differs

Every failing frame followed a frame with another ``iou_thr``. The
decoder's clock is gated between frames and first ticks on
``post_start``. The divider that forms ``c = t/(1+t)`` loaded its first
remainder from a copy of ``iou_thr`` kept on that clock, on that same
edge, so its first step used the previous frame's threshold. After a
frame with 255, a frame with 0 got ``c`` = 32512 instead of 0, and
overlapping boxes of one class were kept. The decoder's unit bench ran on
a free clock, so it never saw the stale copy.

The divider now reads ``iou_thr`` from the active configuration. The
unit bench runs the decoder on a gated clock and changes the threshold
between frames, and fails on the old RTL. The NMS unit bench gained
frames with zero scales and with boxes clamped at the image edges.

========================  ==========  =========
run                       before      after
========================  ==========  =========
bench items passed        7 of 13     13 of 13
coverage                  not run     pass
========================  ==========  =========
