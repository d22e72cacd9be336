detpost implementation plan
===========================

``detpost`` turns the dense anchor outputs of an NPU detection head into
final boxes. It keeps the anchors whose class logits pass per-class
thresholds, sorts the survivors by logit, keeps the top K, decodes their
scores and boxes, and runs greedy class-aware non-maximum suppression.
The SoC has two of them, one behind each NPU cluster, and each serves
four cameras at 30 fps. It is one flat ASAP7 block at 1.485 GHz with
about 85,000 cells and 14 SRAM macros.

The ports, formats and register map are in ``interface.rst``, the units
and their signals in ``microarchitecture.rst``. This note derives the
sizes and margins and fixes the floorplan, clocks and power.

Data flow
---------

One frame is in the block at a time, in three phases.

#. Ingress. Four anchors arrive a cycle with no back-pressure. Each
   anchor gives at most one survivor, which is written as a 64-bit record
   to the record store while its 20-bit key goes to the sorter. The first
   4,096 survivors are kept.
#. Top-k. The sorter orders each group of 16 keys and writes it as one
   row of run buffer A. The merge network then folds the sorted runs
   between buffers A and B until one run of the top K keys remains.
#. Decode and NMS. The decoder reads the top-K keys in order, fetches
   each record and decodes one candidate a cycle. NMS compares each
   candidate with the boxes kept so far and keeps or suppresses it. A
   summary record ends the frame.

Memories
--------

=============  =================  =====  =======================================  ============
store          macro              count  organisation                             size (um)
=============  =================  =====  =======================================  ============
record store   fakeram7_256x256   4      4 records a row, bank = pointer[11:10]   33.25 x 84
run buffer A   fakeram_256x128    4      16 keys of 20 bits a row                 16.72 x 84
run buffer B   fakeram_256x128    4      16 keys of 20 bits a row                 16.72 x 84
kept store     fakeram7_64x256    2      4 boxes of 128 bits a row                33.25 x 46.8
=============  =================  =====  =======================================  ============

Every macro is single-port and sits behind a wrapper. Writes and reads of
one macro never meet, because the record store is written only in
ingress and read only in decode, a merge pass reads one run buffer and
writes the other, and the kept store is written only in a cycle in which
the NMS bank does not read it. The Liberty views of the macros are
typical-only abstracts, so every figure that rests on them is an
estimate.

Throughput
----------

Ingress
~~~~~~~

At four anchors a cycle a 2 MP frame (grids 240 x 135, 120 x 68 and
60 x 34, 127,800 anchors) takes 31,950 cycles and an 8 MP frame (grids
480 x 270, 240 x 135 and 120 x 68, 510,480 anchors) takes 127,620. The
second differs from the 510,300 anchors of an area count because the
level-2 grid rounds 67.5 rows up to 68. With four cameras at 30 fps a
block has a frame slot of 12.4 M cycles, so a 2 MP frame keeps it busy
for under 1% of the time.

Top-k
~~~~~

The top-k time times W must stay within 40,000, which is 2,500 cycles
at W = 16, counted from the edge that accepts the ``npu_eof`` beat to the
first detection record, so that the beats after the last anchor of a long
frame add to it. With 4,096 survivors and
K = 1,024 the merge needs eight passes.

=======  ===========  =====================  ============
pass     runs after   pairs in the pass      cycles
=======  ===========  =====================  ============
1        128 of 32    128                    256
2        64 of 64     64                     256
3        32 of 128    32                     256
4        16 of 256    16                     256
5        8 of 512     8                      256
6        4 of 1,024   4                      256
7        2 of 1,024   2 (loop bound)         4 x 65 = 260
8        1 of 1,024   1 (loop bound)         4 x 65 = 260
=======  ===========  =====================  ============

A pass with four or more pairs reads one row a cycle, because a pair's
first block goes straight into its feedback register and its last
feedback is written in the slot of the next pair's first block. A pass
with fewer pairs is bound by the 4-cycle loop: a cut run of 1,024 keys
needs 64 output rows plus the first block. Fill and drain add about 10
cycles a pass, which gives about 2,140 cycles. The sorter's last group
(10 stages), the decoder (about 12 stages), the NMS decision (up to 10
cycles) and the egress registers add about 35, so the top-k figure is
about 2,175 against 2,500, a margin of 13%. The measured figure is in
the README.

NMS
~~~

A candidate takes ``max(1, ceil(kept/4))`` cycles in the main bank of
four IoU units, one kept-store row a cycle. A row takes five stages
(read, compare, two product stages, sum and decision), so a candidate is
decided five cycles after its last row and the hazard bank, which
compares it with the older candidates still undecided, needs four units.
A one-row candidate is decided five cycles after issue, inside the
10-cycle bound. With at most 256 kept boxes a frame needs at most about
``64 x 1,024`` cycles in the worst case, still under 1% of the frame
slot.

Timing budget
-------------

The clock is 673 ps at SS (0.63 V, 100 C) with 5% OCV.

======================================  ========
item                                    ps
======================================  ========
period                                  673
setup uncertainty                       20
clock to output (SDFHx1, SS)            85
setup of the capturing flop             25
5% OCV on about 600 ps of path          30
skew in the gated tree                  30
logic left for one stage                about 480
======================================  ========

One 21-bit compare-exchange takes 300 to 420 ps in LVT, so the sorter
has one compare-exchange stage a register stage (ten stages). The merge
loop holds five compare-exchange stages and the block select in four
register stages, about 1.25 stages a cycle, and is the one place where
SLVT cells are planned. Products of 16 x 16 bits and wider (IoU, areas,
scaled areas) take two stages. SRAM reads (218 ps clock to output at
the slow corner) are registered before any logic. SLVT is held to 28% of
the cells.

Ports take their budgets from the mean clock arrival at the port
registers: 270 ps for the NPU ingress, 340 ps for the detection output,
5 ns for the ring. The input register sits beside the west pins on its
own leaf gate, which is tapped ahead of the root gate and enabled
directly by the accepting condition, so the first beat after a long idle
gap is captured without waiting for the root gate.

Clocks and gating
-----------------

``core_clk`` and ``ring_clk`` are asynchronous. The block is idle about
97% of the time at full load, and idle standard-cell power must be at
most 15% of full-load standard-cell power, so the gate sits near the
root.

* The root gate, next to the clock entry on the south edge, drives
  almost the whole core tree. Its enable holds a beat in the input
  register, any frame phase, a non-empty egress FIFO, the synchronized
  ring request, ``ack`` and ``npu_ready`` low. The last two keep the
  clock until a copy from the ring has finished and until ``npu_ready``
  has risen after a reset.
* The leaf gate of the input register (about 390 flip-flops) is tapped
  ahead of the root gate.
* Unit gates below the root stop the sorter outside ingress, the merge
  network outside top-k and decode, and the decoder and NMS outside
  their phase. Every SRAM clock pin is on the root-gated tree.
* Only the reset and request synchronizers, the acceptance flip-flops of
  the ingress and the gates' enables stay on the free clock.
* The ring has its own gate, open for a command, a ring reset or a
  transfer.

Each gate samples its enable while the clock is low, and the unit
enables are flip-flops loaded from the next phase. A unit clock therefore
passes the edge on which the block leaves its phases and none after it.
Counted in edges of the clock that each gate drives:

=======  ========================================  ========================================
gate     first edge passed                         last edge passed
=======  ========================================  ========================================
input    each edge that accepts a beat             that same edge
root     the edge after a beat is accepted, or     the edge that hands the summary over at
         the third after ``req`` rises             the port, the third after ``req`` falls
                                                   (it lowers ``ack``), or the one on which
                                                   ``npu_ready`` rises after a reset
sort     the second after the frame's first beat   the edge that takes ``sort_done``
         is accepted
merge    the edge after the sort clock's last      the edge that takes ``nms_done``
post     the edge after the one that takes         the edge that puts the summary into the
         ``merge_done``                            egress FIFO
ring     each edge with a command and each edge    the fifth after a taken update, on which
         of the ring reset                         the synchronized ``ack`` falls
=======  ========================================  ========================================

* A frame with no candidates leaves the merge gate closed, and the post
  gate opens on the edge after the sort clock's last.
* The summary reaches the port at least two edges after it enters the
  FIFO, so the unit clocks have stopped before it is handed over.
* The root gate has no settling cycles. After the summary has been
  handed over, or once ``npu_ready`` is high after a reset, it passes no
  edge until the next accepted beat or ring transfer. Beats without
  ``npu_sof`` outside a frame are refused and open nothing.

Every gate opens during its domain's reset and while ``scan_en`` is high.
Counted from the first edge that sees ``core_rst_n`` change at the port,
the core gates pass every edge from the third after the fall to the
second after the rise, and the root one more, on which ``npu_ready``
rises. The gating testbench (``tb/detpost_gating_tb.sv``) checks these
rules at each edge, from the ports and the gate outputs. Internal events
such as ``sort_done`` are not visible to it, so the unit rows are checked
by the order of the unit clocks within a frame.

Resets
------

``core_rst_n`` enters the core through a two-flip-flop synchronizer, and
every core flip-flop that needs a value after reset resets synchronously
on the synchronized reset. Wide datapath registers qualified by a valid
bit are not reset. ``ring_rst_n`` is a synchronous input of the ring
interface with the ring's own budget, so the ring takes a command in the
first cycle after its reset ends.

Configuration transfer
----------------------

The ring's hold register crosses to ``core_clk`` by a four-phase level
handshake. The ring raises ``req`` after an update and holds the hold
register still until it sees ``ack``. The core copies the hold register
into the staging copy when it sees the synchronized ``req`` high and
``ack`` low, raises ``ack``, and lowers it once ``req`` has fallen. The
copy is taken two or three core cycles after ``req`` rises, which is
well inside one ring cycle, so a ring reset in the next ring cycle can
no longer disturb it. The staging copy becomes active at a frame start.
The IoU scale ``t/(1+t)`` is derived from the active ``iou_thr`` by a
17-cycle serial divider at the start of decode.

Floorplan
---------

The core is a 2:1 rectangle with its long edges north and south. The
first estimate, 25,520 um\ :sup:`2` of macros and about 14,000 um\ :sup:`2`
of cells at 56%, gave about 376 x 188 um. The first synthesis gave
11,734 um\ :sup:`2` of cells, about 13,043 um\ :sup:`2` once the flip-flops
are swapped for scan flip-flops. With the macros that is 38,563
um\ :sup:`2`, which needs 68,862 um\ :sup:`2` at 56%. The core height is
snapped to 2.16 um, a whole number of rows and of M4 tracks, which gives a
core of 371.52 x 185.76 um (55.9% full) in a die of 375.84 x 190.08 um.

Every signal pin of a macro is on one long side on M4, facing west in R0
and east in MY. A macro may also stand upside down (R180 or MX), which
keeps its pin side and moves its read data pins, the lowest quarter of the
pin edge, to the top. It is then raised by 0.024 um so that its pins stay
on the M4 tracks. Every pin edge faces a full-height channel, one micron
wide for every 35 pins.

The decoder reads all four record banks and the merge network reads and
writes all eight run buffers, so each row faces one channel in which that
logic sits, and the two channels are stacked. Over a macro only M6 runs
east to west, so a pin that faces away from its logic is reached across the
macros on that layer alone.

=====  ===========================================================  =======
row    west to east                                                 width
=====  ===========================================================  =======
north  record banks 0 and 1 (MY), each with a 15 channel east of    289
       it but bank 1 with the 30 record channel; record banks 2
       and 3 (R0), bank 3 with a 15 channel west of it; 15
       channel, kept store pair (R0, MY), 15 channel
south  run buffers A0, B0, A1, B1 (A in R180, B in MY), each with   250
       an 8 channel east of it but B1 with the 70 merge channel;
       run buffers A2, B2, A3, B3 (A in MX, B in R0), each with an
       8 channel west of it
=====  ===========================================================  =======

The north row takes 289.14 um, flush with the north-east corner, and
leaves an 82.38 um column for ingress on the west. The south row takes
249.77 um and is placed so that the merge channel (146.05 to 216.05 um)
lies below the middle of the record channel (166.04 to 195.97 um). It
leaves a 67.68 um column in the east. The macros are 84 um high, so the
rows leave a band of 17.52 um between them.

* West column: ingress, next to the 388 NPU pins.
* West of the run buffers, below the ingress column: the sorter.
* Merge channel and the record channel above it: the merge network and
  the decoder with its record fetch.
* East column and around the kept store: NMS, and egress next to the 131
  output pins.
* South edge, in the middle of the merge channel: ``core_clk`` and the
  root gate.

The A buffers stand upside down so that half of the read data leaves the
run-buffer row at the top, next to the band, and not all of it at the
core's south edge. ``runs/floorplan_congestion.rst`` records the runs that
led here.

Signal routing uses M1 to M7. M8 and M9 carry the grid, and the block's
supply pins are on the M9 straps for the top level to join.

Power and IR drop
-----------------

SRAM power for IR is taken at one access a cycle: 4 mW a 256x256, 2.5 mW
a 256x128 and 3 mW a 64x256 macro, 42 mW for all 14. Static IR drop must
stay within 2% on each rail. The block's own share of the drop must
leave room for the top level's, since the two add.

Scan
----

Full scan with 16 chains: 15 on ``core_clk`` and 1 on ``ring_clk``,
balanced by length and stitched by placement. The flow swaps the
flip-flops and stitches the chains; the RTL declares the ports so every
view agrees. Shift runs at 200 MHz. No chain ends on a synchronizer's
first stage.

Sizing parameter
----------------

``SORT_WIDTH`` (W) sets the width of the sorter, the merge network and
the run-buffer row. The plan value is 16 and the accepted range 4 to 16.
It is set once from the first synthesis to come nearest 85,000 cells;
the count by unit is under Cells by unit.

At 16, the largest value in range, the first synthesis gave 83,574 cells,
the nearest to 85,000 that the range allows, so ``SORT_WIDTH`` stays 16.
The synthesis of the frozen RTL gives 83,092 cells, 19,370 of them
registers. The planned size stays about 85,000 cells; nothing is padded
and no function is cut to reach it.

Cells by unit
~~~~~~~~~~~~~

The flat netlist keeps the names of registers only, so we count cells in
a second synthesis that keeps the units as modules (``make units``, which
writes ``build/synth/units/cells_by_unit.txt``). Logic is still optimised
across the unit borders and then grouped back into the units. The figures
are from that run on the frozen RTL (``c9664ac``), whose total equals the
flat netlist's.

=====================  ===================================  ======  =========  ========  ==========
unit                   instances                            cells   registers  estimate  difference
=====================  ===================================  ======  =========  ========  ==========
ingress                u_ingress                            5,375   1,875      8,000     -33%
sorter                 u_sorter                             14,338  4,016      22,000    -35%
merge                  u_merge                              15,263  4,165      22,000    -31%
decode                 u_decode                             18,558  2,879      12,000    +55%
NMS                    u_nms                                18,887  4,009      18,000    +5%
control, output, ring  u_ctrl, u_egress, u_ring, u_clkrst   7,040   2,424      6,000     +17%
memory wrappers        u_records, u_buf_a, u_buf_b, u_kept  1,039   2          \-        \-
between units          top level                            2,592   0          \-        \-
total                                                       83,092  19,370     88,000    -6%
=====================  ===================================  ======  =========  ========  ==========

The top level has no logic in the RTL. Its cells are inverters and
selects that the optimisation shares between units, mostly between the
run buffers and the merge network, the ring and control, and ingress and
the record store.

Two units are more than a third away from their estimates. The figures
by module below are counted in the same netlist.

* The sorter is 35% under. Its network is ten stages of eight
  compare-exchanges on 21-bit lanes (the 20-bit key, which holds the
  record pointer, and a valid bit). That is 12,053 cells with the stage
  registers, about 110 logic cells a compare-exchange, because one
  comparator drives both selects of a pair. The gathering of keys into
  groups adds 2,285 cells. Nothing else travels with the keys, since the
  records stay in the record store.
* The decoder is 55% over. Most of it is arithmetic that the RTL splits
  into registered partial products to keep one product stage a cycle:
  the corners of both axes take 4,918 cells, and the area with its
  threshold-scaled copy takes 2,973 (six 16 x 8 products and a 47-bit
  sum). The score and the two size factors hold their 256-entry sigmoid
  and exponential tables as logic, with the interpolation, in 3,701
  cells. The 17-stage pipeline carries each candidate's pointer,
  position, class, offsets, score and box beside the arithmetic (2,123
  cells of delay registers), and the three-entry output queue (1,729)
  and the record fetch (1,352) come on top.

Ingress, at 33% under (32.8%), and merge, at 31% under, are just inside
the bound.

RTL freeze
----------

The RTL is frozen at the commit "Ingress counters and control phase
decisions from registered values" (``c9664ac``), after the first full
layout and sign-off runs. Its synthesis at the slow corner gives:

==============================  ==============================
item                            value
==============================  ==============================
cells                           83,092 (19,370 registers)
standard-cell area              11,700.6 um\ :sup:`2`
macro area (14 memories)        25,520.0 um\ :sup:`2`
core (2:1, 56% over both)       371.52 x 185.76 um
die                             375.84 x 190.08 um
==============================  ==============================

The macro area is 4 x 33.25 x 84.0 + 8 x 16.72 x 84.0 + 2 x 33.25 x 46.8
um\ :sup:`2`. The outline is the one derived under Floorplan, from the
first synthesis with the flip-flops counted as scan flip-flops; with the
same allowance for scan, the frozen RTL's cells and the macros fill 55.8%
of it. A later change to the RTL needs a reason
from a report, a review finding or a failing test, and is recorded in
``runs/``.

Speed grade at 1.634 GHz
------------------------

The SoC's higher grade clocks the vision subsystem at eleven times the
148.5 MHz pixel clock, so it needs a detpost that closes ``core_clk`` at
612 ps (``detpost_1634``). The grade is a second layout of the release 1.2
function and takes the place of release 1.2: the outline, the pins, their
order and the memories are the same. Its RTL is the 1.2 source with the
grade's own patch (``grade_1634/rtl.patch``), and its constraints are in
``grade_1634/constraints``. The run record is ``runs/grade_1634.rst``.

Stage budget
~~~~~~~~~~~~

The clock is 612 ps at SS with the same uncertainty and OCV as before.

======================================  ========
item                                    ps
======================================  ========
period                                  612
setup uncertainty                       20
clock to output (SDFHx1, SS)            85
setup of the capturing flop             25
5% OCV on about 540 ps of path          27
skew in the gated tree                  30
logic left for one stage                about 425
======================================  ========

That is about 420 ps of logic a stage, 55 ps less than at 673 ps, before
the OCV of the clock path that launch and capture do not share. Every
class that had less than 61 ps of slack at 673 ps (``runs/timing_paths.rst``)
fails unless something changes. We plan each class as below; the third
column is the 673 ps slack shifted by the 61 ps.

==========================  ============  ============  =================================================
class                       at 673 ps     at 612 ps     change in the grade
==========================  ============  ============  =================================================
root gate's enable in the   view 662.7    view about    RTL: the enable from flip-flops beside the gate
SS and FF timing views      ps (1.1)      658 ps        through one gate (S1)
decode products             +15.1         -45.9         RTL: operand copies for each half of the
                                                        products; SLVT from synthesis (S2)
``det_ready`` into the      +17.6         -43.4         RTL: ``det_ready`` loads two output slots'
egress                                                  selects and flags only (S4)
IoU compare                 +15.5 (1.2)   -45.5         RTL: a copy of ``cur`` for the hazard bank;
                                                        SLVT
merge loop                  +20.1         -40.9         SLVT on the loop, four cycles as before
memory read                 +51.9         -9.1          memory clocks no later than the flip-flops (S3)
==========================  ============  ============  =================================================

The in-place SLVT swap of release 1.1's first attempt took the flat
minimum period only from 662.7 to 639.0 ps, so SLVT is open to synthesis
and to every repair of the layout, where sizing and placement can use it.
The merge loop keeps its bound of four cycles for five compare-exchange
stages and the block select, which needs SLVT about 19% faster a stage
than LVT.

Port budgets
~~~~~~~~~~~~

The NPU ingress keeps 270 ps and the detection output 340 ps from the
mean clock arrival at the port registers. What lies outside, the NPU's
output buffer and the wire to the result writer, does not get shorter
with the period, so the budgets stay in picoseconds and the block's own
share of each port shrinks by the 61 ps. The ring stays at 5 ns and scan
shift at 200 MHz. Every bound that the constraints tie to the core period
takes 612 ps: the ring handshake's synchronizers, the hold-to-staging
copy, the reset's first stages, and the scan inputs and outputs.

SRAM power
~~~~~~~~~~

SRAM power for IR scales with the access rate at one access a cycle:
4.40 mW a 256x256, 2.75 mW a 256x128 and 3.30 mW a 64x256 macro, the
1.485 GHz figures times 673/612 rounded up, 45.8 mW for all 14. The
workload runs at the grade's period, so power, idle power and IR are those
of 1.634 GHz.

SLVT by path class
~~~~~~~~~~~~~~~~~~

Synthesis reads LVT and SLVT and takes SLVT where a path needs it, with
LVT kept wherever time allows. We expect SLVT on the decode products, the
IoU compare, the merge loop and the paths into the root gate, about 15% of
the cells from synthesis and under 25% after repair, inside the limit of
28%.

Clock tree and gating
~~~~~~~~~~~~~~~~~~~~~

The timing views time every path into the root gate's enable as launched
at about the latest clock arrival in the block, whatever the launching
flip-flop's own clock (``runs/eco1_timing.rst``), against the gate's own
clock at the port. At 612 ps that leaves about 190 ps from the launching
clock pin to the enable, for clock to output and the wire. The enable
therefore comes from four flip-flops beside the gate through one OR:
one that loads the value that ``in_valid``, the frame phase, ``ack`` and
``npu_ready`` low have after the edge, the egress flag, and the gate's own
copies of the request and reset synchronizers. The gating table above
holds edge for edge (``doc/microarchitecture.rst``).

* The tree is built from SLVT buffers, which take about 13% off the
  insertion delay.
* The two flip-flops beside the gate whose inputs cross the die (the
  egress flag from ``det_ready``, the enable from the frame control) get a
  clock buffer of their own, so that their clock arrives after the mean of
  the flip-flops, although the tree's leaves at the clock entry arrive
  early.
* Every memory is clocked no later than the flip-flops' mean, through two
  buffers of its own: one beside the driver of its feed, one at its clock
  pin. The feed starts one level above the nearest leaf and moves up until
  the memory's clock arrives in time. Hold at the memories' inputs gains
  from the earlier clock. The memory reads' capture flip-flops stay behind
  the run and bank selects, as in release 1.0, since the early clocks give
  the class enough.

Floorplan, grid and tree
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, macro placement, channels and power grid are those of release
1.0, placed by the same scripts. The rest changes only where a report of
the grade gave the reason (``runs/grade_1634.rst``):

* Pins: the pin placer orders the NPU, detection and ring pins by the
  netlist, and gave 489 pins of the grade other places than 1.2 (the
  sign-off's frozen check). The grade's floorplan places every signal pin
  where the final layout of 1.2 has it (``grade_1634/pins.tsv``).
* The root enable's four flip-flops stand beside the root gate, and the
  egress flag leaves the egress region (the views' period on the tree,
  ``make grade-view-period``).
* The tree uses SLVT buffers, and the memories hang on early branches of
  their own (the memory clock report of the first trial, 128 to 484 ps
  against 386 to 414 ps for the flip-flops).
* Repair keeps 100 ps more setup at the root gate, the views' later launch
  there, and keeps the ring's paths from its ack synchronizer within
  650 ps, which the views also time late (the model check on ``ring_clk``).

Leakage recovery at 1.634 GHz
-----------------------------

The grade took SLVT wherever a path asked for it, and most of its ends kept
far more slack than they needed. Release 1.4 swaps its cells to a slower
flavour in place on the routed database. The flavours share footprint, pins
and metal, so only the implants and the GDS change.

We take the figure as the timer's leakage of the standard cells alone, at SS
and at TT, on each final database with the same script (``make
leakage-report``). The sign-off's leakage figure includes the memories,
1.80 mW of the total at either corner, so it is recorded but cannot judge the
target. Before the ECO the standard cells leaked 2.75 mW at SS, 1.94 mW of it
in SLVT cells, and 0.40 mW at TT.

==============  ===========  ===========
group at SS     1.3 (mW)     share
==============  ===========  ===========
sequential      1.15         42%
combinational   1.42         52%
clock           0.18         6%
==============  ===========  ===========

The swap policy:

* An end keeps the lesser of its slack before the ECO and 15 ps of setup on
  the flow's extraction, which read the grade 5 ps better than the sign-off,
  so that the sign-off keeps the lesser of 10 ps and the 1.3 slack. Hold keeps
  the lesser of its slack and 5 ps. Scan enable is held off, as at sign-off.
* SLVT to LVT goes first, since it saves about ten times more leakage for each
  picosecond lost than LVT to RVT. Cells with the most slack go first, in
  rounds, the largest saving first within a round.
* The clock tree, clock gates, memories, non-scan flip-flops and the paths
  into the root enable flip-flops and on to the root gate keep their flavour.
  The timing views time those paths as launched at the latest clock arrival.
* Every batch is timed in full at SS and FF, and a batch that breaks a margin
  is undone by the cell.

The trial without flip-flops reached 63.6% of the grade's figure at SS, since
the 3,699 SLVT scan flip-flops held most of the sequential group. With scan
flip-flops swapped as well, the ECO reached 37.9% at SS and 35.6% at TT
(``runs/leakage_1634.rst``).
