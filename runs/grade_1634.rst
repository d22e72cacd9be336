The 1.634 GHz grade
===================

Release 1.3 closes the function of release 1.2 at 612 ps (1.634 GHz) in a
new layout with the outline, pins, pin order and memories of 1.2
(``doc/plan.rst``, Speed grade at 1.634 GHz). This records the trial runs
that led to the layout, what each decided, and the figures of the
signed-off layout. Every run is a full flow at full size (85,066 cells,
14 memories) at 8 threads; the flow takes about 4 minutes to the final
stage.

Trial
-----

The first run (T0) laid out the release 1.2 RTL unchanged at 612 ps, with
SLVT open to synthesis and repair and the scripts of release 1.0. It showed
which planned changes are needed and which are not:

* Synthesis gave 83,633 cells (19,373 registers, 13.7% SLVT), 752 more than
  the 1.2 reference netlist at 673 ps.
* With the tree built and estimated wires, every path class but two came
  within 10 ps of 612 ps. The root gate's enable missed by 16.6 ps in flat
  timing, and the SS timing view, written from that stage, gave 689.7 ps
  (FF 480.2 ps). The enable's paths, not the register paths, set the view,
  as in release 1.1.
* The memories' clocks arrived at 128.0 to 483.5 ps against 386.1 to
  414.2 ps for the flip-flops (SS, estimated): the 1.0 rule hangs each memory
  on the nearest branch driver, which for the run buffers is the tree's
  first level.
* Routed, flat setup was +13.0 ps and hold +5.8 ps: SLVT from synthesis
  closes the register paths without the datapath changes.

Placed timing by class (SS, tree built, wires estimated from placement,
``flow/report_classes.tcl`` and ``scripts/timing_classes.py``; ps):

==============================  ==========  ==========  ================
class                           T0          final, CTS  final, global
                                                        route
==============================  ==========  ==========  ================
memory read                     +17.2       +88.4       +91.9
decode products                 -7.0        -10.1       +10.3
IoU compare                     +3.3        -7.5        +21.8
``det_ready`` to the egress     +17.4       -24.0       -1.2
merge loop                      +4.2        +16.7       +30.1
memory write and address        -4.9        +42.1       +46.9
into the root gate's enable     -16.6       -47.3       -23.6
==============================  ==========  ==========  ================

The final layout's estimate at the tree stage is pessimistic on the two
classes that cross the die to the root gate's flip-flops (``det_ready``,
``npu_valid``), which are about 290 um from their ports; after repair at
global route every class is within 24 ps of 612 ps, and the routed layout
meets it.

Memory clocks
-------------

The grade's ``flow/post_cts_1634.tcl`` clocks each memory no later than the
flip-flops' mean. The rule took three runs:

=====  ==========================================================  ============================
run    rule                                                        memories later than the mean
=====  ==========================================================  ============================
T0b    a buffer beside the nearest leaf driver, fed one level up   14 of 14 (378 to 486 ps)
T0c    a buffer there and one at the pin, up to two levels up      2 (+17.6 and +13.3 ps)
T0d    the same, up to three levels up                             0 (292.9 to 365.2 against
                                                                   366.2 ps)
=====  ==========================================================  ============================

A buffer beside the leaf driver left the long wire to the memory's pin on
the slow side: 92 ps of wire with a 210 ps slew for the kept store. The
second buffer at the pin drives that wire's far end. The memory read class
went from +51.9 ps at 673 ps to +110.5 ps at 612 ps in the sign-off of the
first grade layout. The capture flip-flops were not moved to the read
pins: the read data pass the run and bank selects first, so a register at
the pins would be a new pipeline stage, and the class has 110 ps without
it.

Root gate enable
----------------

The view's minimum period follows the paths into the root gate's enable.
Probes on the tree stage wrote the SS view again with one change at a time:

==================================================================  ============
layout or probe                                                     SS view
==================================================================  ============
T0, 1.2 RTL                                                         689.7 ps
G1, enable flip-flop loaded with the next value, through 3 cells    681.2 ps
G1, the root gate's enable false                                    605.0 ps
G1, the enable straight from the flip-flop's output                 690.3 ps
G1, the flip-flop on the clock port (its inputs then miss)          830.1 ps
G2, the four flip-flops beside the gate, SLVT clock buffers         623.0 ps
G3, 100 ps more setup kept at the gate in repair                    592.2 ps
G5, the egress flag at the east edge, clocked 245 ps (75 early)     644.6 ps
G6, the egress flag beside the gate                                 621.2 ps
G6 routed                                                           595.0 ps
==================================================================  ============

The view times each path into the enable as launched at about the latest
clock arrival in the block, whatever the launching flip-flop's own clock:
an early clock on the egress flag (G5) made the view worse, since its long
wire to the gate then counted in full. What counts is the time from the
launching clock pin to the enable, which must stay under about 190 ps. The
enable therefore comes from flip-flops beside the gate, and their inputs
cross the die instead, where the ports' budgets leave room. G1's first
design took the next values of ``req_sync`` and ``rst`` from the
synchronizers' first stages, which the crossing rules forbid; the gate got
synchronizer copies of its own (``doc/microarchitecture.rst``).

Failed attempts
---------------

* G4: synthesis saw ``det_ready`` 100 ps late, so that it would enter the
  root enable's cone last. Synthesis grew by 1,150 cells and the tree stage
  missed by 55.1 ps. Reverted; ``det_ready`` is the last select in the RTL
  instead.
* G5: the egress flag clocked early at the east edge, above.
* G6's sign-off run failed on two items besides its record. The pin placer
  ordered 489 of the 1.2 pins differently for the grade's netlist, so the
  floorplan now places every signal pin where the 1.2 layout has it
  (``grade_1634/pins.tsv``). The egress flag is a port register, and the
  clock buffer that brought it to the mean plus 20 ps put it 42 ps past the
  ports' mean (limit 30.6 ps); the buffer is now added only below the mean.
* G8: without that buffer the egress slots, seven levels behind
  ``det_ready``, missed by 18.7 ps. Each flip-flop that ``det_ready`` loads
  now takes one of two next values, and ``det_ready`` selects last.
* G9: the SS view's ``ring_clk`` period came out 16.3 ps over flat timing
  (887.1 against 870.8 ps), from the ack synchronizer's paths into the 432
  gated ring flip-flops, which the view also times as launched late. Repair
  keeps those paths within 650 ps (flow only); the views then agree with
  flat timing.

Layout runs
-----------

=====  ============================================  =========  ========  ========  ==================
run    change                                        setup      hold      edges     views SS / FF
=====  ============================================  =========  ========  ========  ==================
T0     1.2 RTL, 1.0 scripts                          +13.0 ps   +5.8 ps   83        689.7 / 480.2 (tree)
T0d    memory clocks                                 +10.7 ps   +8.9 ps   54        \-
G1     grade RTL                                     +11.2 ps   +6.7 ps   \-        622.1 / \-
G6     enable flip-flops beside the gate, lag        +11.6 ps   +5.1 ps   23        595.0 / 399.1
G7     pins of 1.2                                   +10.2 ps   +5.0 ps   29        \-
G8     no lag                                        -3.0 ps    +5.1 ps   25        \-
G9     ``det_ready`` selects last                    +13.9 ps   +5.2 ps   52        592.1 / \-
G10    ring synchronizer bound (released)            +14.3 ps   +5.1 ps   58        595.3 / 408.8
=====  ============================================  =========  ========  ========  ==================

Setup and hold are those of the flow's route check after the hold ECO, at
SS and FF, and edges those over the adjusted capacity after global
routing's repair. The views' figures come from ``make check-model``, or
from ``make grade-view-period`` on the tree stage where marked.

Signed-off layout
-----------------

``make signoff`` in a fresh clone of ``0e67b67`` built the grade beside
the three earlier layouts from 02:39 to 04:25 (``release_1.3.rst``), and
the layout repeated G10's figures exactly, as CI of ``9ff6c7d`` had. Its
sign-off run on ``signoff/detpost_1634.toml`` gave ``SIGNOFF PASS``, 30
passed (frozen 4 of 4, goals 8 of 8, faults 6 of 6). The figures below come
from that run and from the project's own checks of the same make.

.. image:: ../doc/images/detpost_1634.png
   :width: 700

The grade's placement with its 25,114 SLVT cells highlighted (make
``doc/images/detpost_1634.png``): most lie in the merge channel (the merge
loop), the record channel above it (the decoder's products) and the east
column (NMS), as planned by path class.

==========================================  ==================  ==================
figure                                      1.2 (673 ps)        1.3 (612 ps)
==========================================  ==================  ==================
setup, worst of SS, TT and FF               +15.1 ps            +9.3 ps
hold, worst of SS, TT and FF                +8.6 ps             +4.5 ps
SS view, core_clk minimum period            662.7 ps            595.3 ps
FF view, core_clk minimum period            462.2 ps            408.8 ps
SLVT share (cells)                          0.19% (207)         24.08% (25,114)
standard-cell power, full load (TT)         35.317 mW           41.537 mW
standard-cell power, idle (TT)              0.397 mW (1.1%)     0.802 mW (1.9%)
total power, workload at TT                 96.53 mW            105.37 mW
static IR drop, worst rail                  1.23%               1.23%
utilization after routing                   60.3%               59.9%
global route, edges over adjusted capacity  34 (23 after        80 (58 after
                                            repair), 1.0 flow   repair)
synthesized cells (registers)               82,881 (19,373)     85,066 (19,551)
==========================================  ==================  ==================

Worst setup by path class in the grade's sign-off run (SS,
``scripts/timing_paths.py`` on its folder), against release 1.0's
``timing_paths.rst`` at 673 ps:

=============================  ===========  ===========  =====================
class                          673 ps       612 ps       endpoints under 50 ps
                                                         at 612 ps
=============================  ===========  ===========  =====================
memory read                    +51.9        +111.7       0
decode products                +15.1        +23.2        96
IoU compare                    +20.6        +35.7        26
``det_ready`` to the egress    +17.6        +16.8        15
merge loop                     +20.1        +39.3        64
ports to the root enable       \-           +9.3         2
the rest                       +26.7        +56.1        0
=============================  ===========  ===========  =====================

The worst path of the grade runs from ``npu_valid`` at the west edge into
the root enable's flip-flop beside the gate (+9.3 ps), the next from
``npu_sof`` into the input register's gate (+12.9 ps): the enable's logic
crosses the die ahead of its flip-flop, as planned.

Power, idle power and the IR drop of the grade are those of the workload at
612 ps. Idle and full-load power are ``make idle-power`` on the routed
netlist with the routed SPEF; total power and IR are the sign-off's.

Cells
~~~~~

Synthesis of the grade's RTL at 612 ps gives 85,066 cells, 19,551 of them
registers, and 13,075 SLVT cells (15.4%). The 1.2 reference netlist at
673 ps has 82,881. The faster clock alone, on the 1.2 RTL (T0), took 752
cells more; the grade's RTL adds 178 registers (copies of operands and of
``cur``, the output slots and the gate's flip-flops and synchronizers) and
the rest of the 2,185.

SLVT
~~~~

Synthesis put SLVT on 15.4% of the cells. Repair in placement, tree and
routing took the share to 16.7% of the placed cells and 24.08% (25,114
cells) of the routed logic cells, inside the 28% limit. The merge loop's
SLVT swap of release 1.0 (``flow/merge_vt.tcl``) found no late merge path
at placement and swapped nothing. The clock tree is built from SLVT buffers.

Clock tree
~~~~~~~~~~

``make clock-report`` on the routed layout, with the route check's SPEF:

==========  ============  ==========================  ==========================
clock       sinks         SS: min, mean, max (ps)     FF: min, mean, max (ps)
==========  ============  ==========================  ==========================
core_clk    18,685 flops  279.8, 295.3, 308.1         173.1, 184.9, 199.7
core_clk    14 memories   251.2, 269.0, 291.3         154.3, 173.6, 185.3
ring_clk    866 flops     194.1, 196.0, 198.6         118.4, 120.9, 124.2
==========  ============  ==========================  ==========================

The latest sink arrives at 308.1 ps at SS, against 375.4 ps in release
1.2, and every memory's clock arrives before the flip-flops' mean (1.2:
113.3 to 403.9 ps). The two flip-flops beside the root gate whose inputs
cross the die needed no clock buffer of their own in this layout: the
tree brought them within 15 ps above the flip-flops' mean.

Global routing
~~~~~~~~~~~~~~

Global routing left 80 gcell edges one track over the adjusted capacity
after its first pass and 58 after its repairs, against 34 and 23 in the
1.0 flow; none is over the full capacity, and detailed routing is clean.
The edges lie where those of 1.0 lie (``runs/floorplan_congestion.rst``):
at the pin edges of run buffers B1 and A2 facing the merge channel, most
at A2's in the channel's south half, at the south end of record bank 1's
pin edge, at the north end of bank 0 and at the kept store's east edge
(``doc/images/detpost_1634_congestion.png``). Over a macro only M6 runs
east to west, and the macros' own buses take most of it there. The grade
puts more cells into the merge channel (the SLVT merge loop and repair's
buffers) and a clock buffer beside each memory's clock pin, so more of
those rows fill. Runs G6 to G10 of the same floorplan gave 23 to 58 edges
after repair; the count follows the placer's result more than any change
made. Zero needs room that the frozen outline does not give, as for 1.0.

What went unchecked
~~~~~~~~~~~~~~~~~~~

* The memories have typical-only timing views, so memory paths, power and
  IR rest on the specification's derate and access power, as in 1.0.
* The two synchronizer copies of the gate are equal in simulation at every
  cycle; that they may resolve one edge apart in silicon is argued, not
  simulated (``doc/microarchitecture.rst``).
* The capture flip-flops of the memory reads stand 14 to 135 um (mean per
  memory) from the read pins, behind the run and bank selects; they were
  not moved (Memory clocks, above).
* The views' minimum period at the tree stage (``make grade-view-period``)
  is an estimate; only the routed views count.
