detpost interface
=================

This note specifies what is seen at the ports and in the registers of
``detpost``. A testbench can be written from it alone. Formats are given
LSB first, bit ranges are inclusive, and every multi-bit field is an
unsigned integer unless it is called signed (two's complement).

Ports
-----

=================  ====  =====  ==========  ==============================================
port               dir   width  clock       use
=================  ====  =====  ==========  ==============================================
core_clk           in    1      own         1.485 GHz core clock
core_rst_n         in    1      async       core reset, active low
npu_valid          in    1      core_clk    ingress beat valid
npu_ready          out   1      core_clk    ingress beat accepted when high with npu_valid
npu_sof            in    1      core_clk    first beat of a frame
npu_eof            in    1      core_clk    last beat of a frame
npu_data           in    384    core_clk    four anchors
det_valid          out   1      core_clk    output record valid
det_ready          in    1      core_clk    result writer takes the record
det_last           out   1      core_clk    record is the frame summary
det_data           out   128    core_clk    output record
ring_clk           in    1      own         100 MHz ring clock
ring_rst_n         in    1      ring_clk    ring reset, active low, synchronous
ring_in            in    1      ring_clk    serial data in
ring_shift         in    1      ring_clk    shift the chain one bit
ring_update        in    1      ring_clk    copy the chain to the hold register
ring_capture       in    1      ring_clk    copy the hold register and status to the chain
ring_out           out   1      ring_clk    serial data out
scan_en            in    1      both        scan shift enable, low in functional mode
scan_in            in    16     both        scan chain inputs (chain 15 is on ring_clk)
scan_out           out   16     both        scan chain outputs
=================  ====  =====  ==========  ==============================================

A transfer on a valid/ready port takes place at a rising ``core_clk`` edge
at which both are high. ``det_valid``, ``det_last``, ``det_data``,
``npu_ready`` and ``ring_out`` come straight from flip-flops.

NPU ingress
-----------

Beat format
~~~~~~~~~~~

A beat carries four anchors. Lane *i* (0 to 3) is ``npu_data[96i+95:96i]``
and holds anchor number 4 *b* + *i* of the frame, where *b* counts the
frame's accepted beats from 0. Within a lane:

=========  ======  ===========================================
bits       field   format
=========  ======  ===========================================
8c+7:8c    logit   class c (0 to 7), signed INT8
71:64      dx      centre offset x, signed INT8
79:72      dy      centre offset y, signed INT8
87:80      dw      log width offset, signed INT8
95:88      dh      log height offset, signed INT8
=========  ======  ===========================================

Anchor order
~~~~~~~~~~~~

Anchors arrive in raster order over the three pyramid levels: level 0
first, then 1 and 2. Within level *l* the order is row *y* (0 to
``grid_h[l]``-1), then column *x* (0 to ``grid_w[l]``-1), then anchor
*a* (0 to 2), with *a* changing fastest. A frame therefore holds

    anchors = 3 x (grid_w[0] grid_h[0] + grid_w[1] grid_h[1] + grid_w[2] grid_h[2])

and ``ceil(anchors/4)`` beats. Lanes whose anchor number is at or above
``anchors`` are ignored. The position code of an anchor is
``{level[1:0], x[8:0], ya[9:0]}`` (21 bits) with ``ya = 3y + a``.

Frames
~~~~~~

* ``npu_ready`` is high while the block is idle, from the edge after the
  core leaves reset (*Core reset*), and on every cycle of a frame, so a
  frame never sees back-pressure.
* A frame starts with an accepted beat that has ``npu_sof`` high while no
  frame is open, and ends with the accepted beat that has ``npu_eof``
  high. One beat may carry both marks.
* ``npu_ready`` falls on the edge that accepts the frame's ``npu_eof``
  beat. With the egress empty it rises again on the edge on which the
  frame's summary first shows with ``det_valid`` high. When five records
  already wait at a stalled port, it rises on the second edge after the
  transfer that makes room for the summary. While it is low, ``npu_valid``
  may be high; no beat is taken.
* A beat accepted while no frame is open and without ``npu_sof`` is
  discarded. This covers an NPU that is still in mid-frame after a core
  reset: its beats are dropped until the next ``npu_sof``.
* The configuration is taken from the staging copy on the edge that
  accepts the ``npu_sof`` beat, and every anchor of the frame, beat 0
  included, is judged and decoded with it.

Error cases
~~~~~~~~~~~

==================  ============================================  ====================================
case                condition                                     outcome
==================  ============================================  ====================================
short frame         ``npu_eof`` before ``ceil(anchors/4)`` beats  frame ends there, flag ``short``
long frame          beats after the last anchor, eof included     extra beats ignored, flag ``long``
sof inside a frame  ``npu_sof`` on a beat after the first         mark ignored, beat is data, flag ``sof``
survivor overflow   more than 4,096 survivors                     later survivors counted and dropped
==================  ============================================  ====================================

A frame always ends with exactly one summary record. With no anchors
(every grid 0) there is no last anchor, so every beat counts as after it:
the frame sets ``long`` and has no survivors.

Survivors
---------

An anchor survives when at least one class *c* has ``logit[c] >= thr[c]``
(signed compare). Its class is the passing class with the highest logit,
ties going to the lower class number. Survivors are numbered in arrival
order from 0 (anchor order, so lane order within a beat). The first 4,096
of a frame are stored; the rest are counted in ``dropped``.

The survivor number is the 12-bit record pointer ``{bank[1:0], row[7:0],
slot[1:0]}``. The stored record is:

=======  ===========  =============================
bits     field        format
=======  ===========  =============================
20:0     position     position code
23:21    class        0 to 7
31:24    logit        signed INT8
39:32    dx           signed INT8
47:40    dy           signed INT8
55:48    dw           signed INT8
63:56    dh           signed INT8
=======  ===========  =============================

Top-k order
-----------

The sort key of a survivor is ``{logit ^ 8'h80, ~pointer}`` (20 bits).
Candidates are the ``C = min(K, survivors)`` survivors with the largest
keys, taken in descending key order: higher logit first, and on equal
logits the lower anchor number first. ``K`` is the ring field ``topk``;
values above 1,024 act as 1,024, and 0 gives a frame with no candidates.

Decode
------

Each candidate is decoded with the frame's configuration. ``RNE(v, n)``
divides the integer *v* by 2\ :sup:`n` and rounds to nearest, ties to even.
The tables ``SIG`` and ``EXP`` are listed at the end of this note and
were generated by ``model/tables.py``.

Score
~~~~~

* ``x = logit * logit_scale`` (signed, Q.8: the logit in units of 1/256).
* ``u = min(|x|, 2047)``, ``i = u >> 4``, ``f = u & 15``.
* ``r = RNE(16 SIG[i] + f (SIG[i+1] - SIG[i]), 4)``.
* ``score = r`` if ``x >= 0``, else ``32768 - r``. Format Q0.15.

``SIG[i] = round(32768 / (1 + exp(-i/16)))`` for *i* = 0 to 128. The score
is within 2.1 LSB of the real sigmoid for ``|x| < 8`` (the worst case is
near ``|x| = 1.1``) and saturates at 32,757 and 11 beyond.

Width and height factors
~~~~~~~~~~~~~~~~~~~~~~~~

For ``d`` = dw (width) or dh (height):

* ``v = clamp(d * size_scale, -2048, 703)`` (Q.8).
* ``u = v + 2048``, ``j = u >> 4``, ``f = u & 15``.
* ``factor = RNE(16 EXP[j] + f (EXP[j+1] - EXP[j]), 4)``. Format Q4.12.

``EXP[j] = round(4096 exp(j/16 - 8))`` for *j* = 0 to 172. The factor is
within 0.05% of ``exp(v/256)`` plus 1 LSB for ``-8 <= v/256 < 2.75``. At
the low end of the range the factor is only 1 or 2 LSB, so the relative
error there is large.

Corners
~~~~~~~

With ``s = stride[level]``, ``aw = anchor_w[level][a]`` and
``ah = anchor_h[level][a]`` (Q10.2), where ``a = ya mod 3`` and
``y = ya div 3``:

* ``cx = (256 x + 128 + dx * center_scale) * s`` and
  ``cy = (256 y + 128 + dy * center_scale) * s`` (Q.8 pixels, exact).
* ``hw = aw * wfactor`` and ``hh = ah * hfactor`` (Q.14, exact; this is
  the half width in Q.15).
* ``x1 = RNE(128 cx - hw, 11)``, ``x2 = RNE(128 cx + hw, 11)``, and the
  same for y with ``cy`` and ``hh``.
* Each corner is then clamped to ``[0, 16 img_w]`` (x) or
  ``[0, 16 img_h]`` (y). Format Q12.4.

Areas
~~~~~

* ``area = (x2 - x1)(y2 - y1)`` (Q24.8, exact, 32 bits).
* ``c = RNE(65536 iou_thr / (256 + iou_thr))`` in Q0.16 for the IoU
  threshold ``t = iou_thr/256``, so ``c = t/(1+t)``. It is derived once a
  frame from the active ``iou_thr``.
* ``sarea = RNE(area * c, 16)`` (31 bits).

Non-maximum suppression
-----------------------

Candidates are taken in top-k order. A candidate is suppressed when a
box already kept in this frame overlaps it by

    inter > sarea(candidate) + sarea(kept)

where ``inter = max(0, min(x2) - max(x1)) * max(0, min(y2) - max(y1))``
over the two boxes (Q24.8, exact). This is IoU > t without a divider.
With the frame's ``nms_any_class`` at 0 (class-aware, the reset value) only
a kept box of the candidate's own class counts. With it at 1 (class-agnostic)
every kept box counts whatever its class, so that one object that two
classes score leaves one box. Otherwise the candidate is kept and a
detection record is sent. Once 256 boxes are kept, the remaining
candidates are dropped and the summary follows. The dropped candidates
are not examined and take no cycles under the rate rule. The ``ceil(kept/4)`` rate
rule and the 10-cycle decision bound are given in the plan; they do not
change the result, and they are the same in both modes.

The rule holds against every box kept earlier in the frame, including the
ones kept in the last few cycles whose decisions are still in the
pipeline. Greedy suppression is not monotone in the mode: the agnostic
mode can keep more boxes than the class-aware one on the same candidates.
For example, with boxes A (class 0), B, C and D (class 1) in top-k order,
where A overlaps B, B overlaps C and B overlaps D above the threshold and
no other pair does, the class-aware mode keeps A and B and the agnostic
mode keeps A, C and D. In both modes 0 to 256 boxes are kept, in top-k
order, and the summary gives their number.

Output records
--------------

Records leave in order: the frame's detections in top-k order, then the
summary with ``det_last`` high. Bit 125 (``first``) is set in the first
record of every frame, which is the summary when there are no
detections. A result writer that sees ``first`` while a frame is
unfinished discards the unfinished frame, which happens only after a
core reset.

Detection record (``det_last`` low):

=========  ============  ===========================================
bits       field         format
=========  ============  ===========================================
15:0       x1            Q12.4
31:16      y1            Q12.4
47:32      x2            Q12.4
63:48      y2            Q12.4
78:64      score         Q0.15
79         zero
82:80      class         0 to 7
83         zero
104:84     position      position code of the anchor
116:105    pointer       record pointer (survivor number)
124:117    zero
125        first         first record of the frame
127:126    type          2'b01
=========  ============  ===========================================

Summary record (``det_last`` high):

=========  ============  ===========================================
bits       field         format
=========  ============  ===========================================
15:0       detections    records sent for this frame (0 to 256)
31:16      survivors     survivors stored (0 to 4,096)
51:32      dropped       survivors past 4,096, saturating at 2^20-1
63:52      zero
64         short         frame ended early
65         long          beats after the last anchor
66         sof           npu_sof inside the frame
67         overflow      dropped is not zero
95:68      zero
111:96     candidates    C, candidates that entered NMS order
124:112    zero
125        first         set when there are no detections
127:126    type          2'b10
=========  ============  ===========================================

Register ring
-------------

The ring is a 432-bit shift chain on ``ring_clk``. On a rising edge, with
``ring_rst_n`` high, one command is taken in priority order:

==============  ==========================================================
input high      action
==============  ==========================================================
ring_capture    chain <= {hold[431], busy, refused, hold[428:0]}, and the
                sticky flag is cleared
ring_update     hold <= {chain[431], chain[428:0]} and a transfer starts, unless one is
                in progress, in which case the update is refused and the
                sticky flag ``refused`` is set
ring_shift      chain <= {ring_in, chain[431:1]}
==============  ==========================================================

Lower-priority inputs are ignored in a cycle where a higher one is high.
``ring_out`` is ``chain[0]``, so a value is shifted in and out LSB first,
and 432 shifts exchange the whole chain. ``ring_out`` is a flip-flop
output and changes only on ``ring_clk``.

A transfer copies the hold register into the core's staging copy. It is
in progress from the update until the four-phase handshake has returned
to idle (``req`` and ``ack`` both low). ``req`` rises on the edge that
takes the update and falls on the third ``ring_clk`` edge after it. With
the core out of reset, a capture on the first to fifth ``ring_clk`` edge
after a taken update reads ``busy`` 1, and from the sixth 0. The staging
copy becomes active at the next frame start.

Register map
~~~~~~~~~~~~

All fields are in the hold register and in its staging and active
copies. Reset values are those of the default 2 MP frame.

==============  =========  ==========  ======================================  ==============
field           bits       format      use                                     reset
==============  =========  ==========  ======================================  ==============
thr[c]          8c+7:8c    signed      threshold of class c                    0
stride[l]       64+8l      8 bits      level l stride in pixels                8, 16, 32
grid_w[l]       88+9l      9 bits      level l columns                         240, 120, 60
grid_h[l]       115+9l     9 bits      level l rows (at most 341)              135, 68, 34
anchor_w[l][a]  142+12n    Q10.2       anchor width, n = 3l + a                see below
anchor_h[l][a]  250+12n    Q10.2       anchor height, n = 3l + a               see below
logit_scale     369:358    Q4.8        logit dequantization scale              0x010
center_scale    377:370    Q0.8        centre offset scale (in strides)        0x04
size_scale      385:378    Q0.8        size offset scale                       0x08
img_w           397:386    12 bits     image width in pixels                   1920
img_h           409:398    12 bits     image height in pixels                  1080
topk            420:410    11 bits     K                                       1024
iou_thr         428:421    Q0.8        IoU threshold t                         0x80
refused         429        status      an update was refused (sticky)          0
busy            430        status      a transfer is in progress               0
nms_any_class   431        1 bit       suppression across classes when 1       0
==============  =========  ==========  ======================================  ==============

The status bits 429 and 430 are loaded only by ``ring_capture``;
``ring_update`` ignores what was shifted into them. ``nms_any_class`` is a
field like the others: ``ring_update`` loads it into the hold register,
``ring_capture`` reads it back from there, the transfer copies it into the
staging copy, and it becomes active at the frame start.

Bit 431 is an interface change of release 1.2. Releases 1.0 and 1.1
ignored bit 431 on ``ring_update`` and read it as 0 on ``ring_capture``.
From 1.2 software must write 0 there to keep class-aware suppression, since
a 1 shifted in by software written for the earlier releases now selects
the agnostic mode. The reset anchor sizes in pixels are, for
level *l* with base ``b = 32 x 2^l``: anchor 0 is b by b, anchor 1 is
1.5b wide by 0.75b high, anchor 2 is 0.75b wide by 1.5b high.

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` are asynchronous to each other.

Core reset
~~~~~~~~~~

``core_rst_n`` is asynchronous at the port. It is synchronized to
``core_clk`` by two flip-flops, so the core enters reset on the second
edge that samples it low and leaves it on the second edge that samples it
high, or one edge later where the first stage resolves late.
``npu_ready`` and ``det_valid`` fall on the edge after the core enters
reset. A core reset alone:

* drops the frame in flight and empties the egress FIFO without sending
  a summary,
* returns the staging and active configurations to their reset values,
  ``nms_any_class`` to 0 included,
* clears ``ack``; a transfer that the ring has pending (``req`` high) is
  completed after the reset, so the staging copy then holds the ring's
  values,
* leaves the ring domain as it was.

The pending transfer is kept whatever the reset's length and wherever in
the handshake the reset begins, also when the ring lowers ``req`` during
the reset on an ``ack`` that the reset has since cleared. A reset that
begins after ``req`` has fallen gives the reset values.

``npu_ready`` rises on the edge after the core leaves reset, the third
edge that samples ``core_rst_n`` high (the fourth if the synchronizer
resolves the rise late), whether or not ``npu_valid`` is high, and a beat
with ``npu_sof`` is taken on the next edge. The first record after a core reset
has ``first`` set.

``core_rst_n`` must stay low for at least two ``core_clk`` periods
(1.224 ns in the 1.634 GHz grade), which resets the whole block also where
the pulse holds only two edges. The grade synchronizes it twice, on the
same edges: once for the synchronous resets (``rst``) and once for the
enables of the clock gates (``rst_gates``). A first stage that samples the
fall or the rise inside its window may resolve it one edge early or late,
each chain on its own, so the two may disagree on the first and on the
last edge of the pulse. A pulse of two periods always holds one edge that
neither transition is near; both chains load the reset there, ``rst`` and
``rst_gates`` are high in one common cycle, every gate passes the next edge
and every register resets. A pulse of one period or less may leave no
common edge. If only the logic's chain resolves it, ``rst`` is high for one
cycle while the gates of an idle core stay closed: ``npu_ready``, the input
flags and the other ``clk_free`` registers reset, and the configuration
copies, the egress and the state machines keep their values, so the next
frame runs in the old configuration. Release 1.2 has one synchronizer,
which resets all registers or none.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is synchronous to ``ring_clk`` and is driven with the
ring's own timing budget. On each edge at which it is low, the chain takes
the register map's reset values, with bits 429 to 431 at 0, ``req`` and
``refused`` clear, and commands are ignored.
The hold register, ``nms_any_class`` included, takes its reset value on
those edges too, except on an edge at which ``req`` is still high: the core may be copying it then, so
it resets one edge later. A one-cycle ring reset during a transfer
therefore leaves the hold register as it was. On the first edge at which it is high again
the ring takes a command. A ring reset alone never changes the staging
or active copy: a request withdrawn before the core copied it is lost,
and the core lowers ``ack`` when it sees ``req`` low.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ==========================================================
meeting                                 outcome
======================================  ==========================================================
two ring commands on one edge           priority capture, update, shift
update while a transfer is in progress  refused, ``refused`` set, hold unchanged
transfer while a frame is in flight     staging changes, the frame keeps its active copy
frame start and transfer in one cycle   the frame takes the staging copy as it was before the copy
record store write and read             never together: the phases of a frame do not overlap
egress FIFO full                        NMS stalls; no record is lost or reordered
======================================  ==========================================================

Scan
----

With ``scan_en`` high every flip-flop in the block shifts. There are 16
chains: ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the
``core_clk`` flip-flops and chain 15 holds the ``ring_clk`` ones. SDFH
flip-flops output QN, so a chain may invert: the inversion of each chain
is listed in the flow's scan report. Clock gates pass the clock while
``scan_en`` is high. In functional mode ``scan_en`` is low and
``scan_out`` carries no defined value.

Tables
------

Generated by ``model/tables.py``; do not edit.

.. include:: tables.inc

Speed grade 1.634 GHz
---------------------

The grade ``detpost_1634`` runs ``core_clk`` at 1.634 GHz (612 ps) and
has the ports, register map, records and handshakes above, with the same
cycles at every port. Two things differ from release 1.2:

* ``det_valid``, ``det_last`` and ``det_data`` come from two output
  slots through one select gate after the flip-flops, not straight from
  flip-flops. The port budget is the same 340 ps after the mean clock
  arrival.
* ``det_data`` while ``det_valid`` is low holds another stale word than
  in release 1.2. It carries no meaning in either release.

The detection output stays a valid/ready port. While ``det_valid`` is high
and ``det_ready`` low, ``det_valid``, ``det_last`` and ``det_data`` hold.
A record is transferred at each rising edge at which both are high, and a
new record can follow on the next cycle, one a cycle at full rate. The
first record of a frame appears on the same edge as in release 1.2, and
back-pressure reaches NMS on the same cycles, since four records still
wait behind the port.

``ring_clk``, the ring handshake in ``core_clk`` cycles, ``npu_ready`` and
the NPU ingress are unchanged.
