Timing ECO for release 1.1
==========================

Release 1.0 hands the SoC a Liberty view whose core_clk minimum period at SS
was 693.8 ps, over the 673 ps period, while flat timing of the routed block
met the period (``model_check.rst``). Release 1.1 makes the view meet it by
an ECO on the routed database of 1.0, after its hold ECO, with the RTL, the
constraints, the 1.0 flow and the clock tree left as they are. The stage is
``flow/eco_timing.tcl``; ``make eco-final`` runs it and finishes its layout
as the flow variant ``eco1`` in ``build/flow/results/asap7/detpost/eco1``.

All figures below come from the router's timer, one corner a session, on the
SPEF that the view's own session extracts, with the constraints that the
views are written from, unless a line names the sign-off run.

Cause
-----

The view's minimum period did not come from the register-to-register paths.
We changed one thing at a time in a session that wrote the SS view of the
1.0 layout again and read its ``minimum_period``:

===========================================================  ==============
change in the session                                        view (ps)
===========================================================  ==============
none                                                         693.8
no credit for the common clock path                          693.8
setup uncertainty 0 in place of 20 ps                        673.8
no derates                                                   666.4
memories without their 10% derate                            693.8
false path from every input, to every output                 693.8
false path from and to the memories                          693.8
``core_clk`` and ``ring_clk`` asynchronous                   693.8
every ``set_max_delay`` of 673 ps set to 600 ps              693.8
===========================================================  ==============

So the figure follows the data delays, the derates and the uncertainty, but
not the common-path credit, the memories, the ports or the exceptions. A
false path from a set of registers takes its paths out of the view, so a
bisection over the 20,000 registers named the startpoint that sets the
figure, then the next once that one was taken out, and so on. On the 1.0
layout:

=====  ========  ======================================================
order  view ps   startpoint
=====  ========  ======================================================
1      693.8     ``u_egress.egress_busy``
2      678.1     ``u_clkrst.u_rst_sync.q``
3      674.9     ``u_ingress.in_valid``
4      673.8     ``u_ingress.npu_ready``
5      669.8     ``u_ring.ack``
6      666.5     ``u_ctrl.core_busy``
7      662.7     ``u_decode.u_divider.quotient[2]``
8      662.0     ``u_decode.u_divider.quotient[9]``
=====  ========  ======================================================

The first six are the registers that drive the enable of the root clock gate
``u_clkrst.u_gate_root.u_icg`` (``root_en`` in ``detpost_ctrl.sv``, and the
reset). They stand on the free-running branch ahead of that gate, and the
gate stands at the clock port (its clock arrives at 0.3 ps). The seventh is
the first register-to-register path, and its figure, 662.7 ps, is the flat
minimum period with the common-path credit. The view does credit the common
clock path of register-to-register paths; it is the root gate's enable that
it times harder than flat timing does.

Flat timing of those paths at SS, 1.0 layout (launch is the time at the
register's output):

=======================  ========  ========  ========  ==========  ===========
startpoint               launch    arrival   slack     view (ps)   view less
                                                                   arrival
=======================  ========  ========  ========  ==========  ===========
``egress_busy``          430.5     559.0     +48.4     693.8       134.8
``u_rst_sync.q``         397.9     510.8     +96.7     678.1       167.3
``in_valid``             401.8     517.3     +94.6     674.9       157.6
``npu_ready``            400.4     525.8     +86.0     673.8       148.0
``ack``                  409.2     535.1     +72.4     669.8       134.7
``core_busy``            420.9     546.0     +65.8     666.5       120.5
=======================  ========  ========  ========  ==========  ===========

Moving the launch in the flat figures until they give the view's figure puts
it at 478 to 500 ps at the register output (499.7 ps for ``egress_busy``
and ``u_rst_sync.q`` alike), 69 to 102 ps after flat timing puts it. That is
about the latest clock arrival of any sink of the block plus the register's
clock-to-output time: the clock report gives the memories up to 403.9 ps and
the flip-flops up to 375.4 ps at SS without derates, and the view's
``max_clock_tree_path`` of core_clk runs from 375.8 to 433.2 ps over its
slew index. The view cannot say which register launches a path into the
gate, and times every one as the latest. We read this from the view alone;
the model writer's own rule is not visible.

One path settled it: the five logic cells between ``egress_busy`` and the
enable moved to SLVT in the session took its arrival from 559.0 to 540.6 ps
(-18.5 ps) and the view from 693.8 to 675.2 ps (-18.6 ps).

How much margin the view needs, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Register-to-register paths need no flat margin beyond flat timing with the
  credit: the view's figure equals the flat minimum period with the credit
  once the root gate's enable is out of the way (662.7 ps on both layouts).
* The paths into the root gate's enable need 60 to 102 ps more flat slack
  than flat timing asks, the distance between their launch and the latest
  launch in the block: ``egress_busy`` 69.3 ps, ``core_busy`` 59.5 ps,
  ``ack`` 69.2 ps, ``npu_ready`` 86.8 ps, ``in_valid`` 96.4 ps,
  ``u_rst_sync.q`` 101.8 ps. For the view to meet 673 ps, ``egress_busy``
  needs flat slack of at least 69.3 ps (it had 48.4 ps) and
  ``u_rst_sync.q`` 101.8 ps (it had 96.7 ps); after the ECO they have 83.9
  and 116.5 ps.

Attempts
--------

1. Register paths without the credit (not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt took the view's figure for the flat minimum period without
the common-path credit (707.9 ps flat, 693.8 ps in the view, between that
and the 662.7 ps with the credit) and repaired every path short of 3 ps
without the credit, worst first: the logic cells of the worst path to each
such endpoint moved to SLVT, in rounds until none was short. Flip-flops,
clock gates and clock buffers were left as they are.

* Round 1: 596 paths, 2,779 cells to SLVT; round 2: 18 paths, 145 cells;
  round 3: none. 2,924 cells in all (3.4% of the logic cells), no cell
  added, moved or resized.
* Flat, routed again: setup +15.6 ps with the credit (+10.3 before), +2.3 ps
  without it (-37.4 before); least period of core_clk 639.0 to 670.7 ps
  (662.7 to 710.4 before). Hold +8.7 ps, unchanged.
* The SS view of that database: 693.8 ps, unchanged to 0.02 ps; the FF view
  462.3 ps, unchanged.

The register paths were not what set the view, which led to the reading
above. The 2,924 SLVT cells would have bought the view nothing, and the
attempt was not kept.

2. The root gate's enable (kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage takes every path into the enable of the root gate, from each of
its seven startpoints, and moves the logic cells on them and the registers
that launch them to their SLVT twins, which have the same footprint and
pins. The gate itself, the other clock gates, the clock buffers and the
memories stay. A register's flavour is its own cell, not the tree's: the
sign-off's frozen check counts the clock tree unchanged (below).

Cells moved to SLVT (17; ``u_rst_sync.q`` was SLVT already):

* registers: ``u_egress.egress_busy``, ``u_ctrl.core_busy``, ``u_ring.ack``,
  ``u_ingress.npu_ready``, ``u_ingress.in_valid``, ``u_ring.u_req_sync.q``
  (all SDFHx4);
* logic: ``rebuffer1475`` (INVx8), ``remap15907`` (INVx13), ``remap15908``,
  ``remap12493`` and ``remap10263`` (AND2x4), ``_119945_`` (INVx8),
  ``rebuffer13810`` (BUFx6f), ``_090115_`` (AND4x2), ``rebuffer11351``
  (BUFx3), ``rebuffer7959`` and ``rebuffer13809`` (INVx2).

Sizing follows only where a path with the credit is short of the 10 ps margin
of the hold ECO, and hold repair where hold is short of 5 ps; neither was
needed, so no cell was added, resized to another footprint or moved, and no
net lost its wires. Incremental global and detailed routing, fill and the GDS
end the stage as they would after a change. The stage repeats the design
reading and the incremental routing of ``flow/eco_hold.tcl`` rather than
share them, since that script stays as release 1.0 ran it.

Paths into the root gate's enable at SS, 1.0 against 1.1:

=======================  =================  =================
startpoint               arrival, slack     arrival, slack
                         1.0 (ps)           1.1 (ps)
=======================  =================  =================
``egress_busy``          559.0, +48.4       524.3, +83.9
``core_busy``            546.0, +65.8       512.9, +99.4
``ack``                  535.1, +72.4       501.2, +106.9
``u_rst_sync.q``         510.8, +96.7       491.7, +116.5
``npu_ready``            525.8, +86.0       488.1, +124.3
``in_valid``             517.3, +94.6       482.4, +130.0
``u_req_sync.q``         498.5, +113.4      467.0, +145.4
=======================  =================  =================

The stage's own figures (``build/flow/logs/asap7/detpost/eco1/5_5_eco_timing.log``,
both corners loaded): setup +10.3 ps with the credit and -37.4 ps without,
hold +8.7 ps, before and after; 190 SLVT logic cells before, 207 after.

The views of the ECO's database (``make views``): core_clk minimum period
662.7 ps at SS and 462.3 ps at FF, against 693.8 and 462.3 ps for 1.0. The
SS figure is now the flat minimum period with the credit, set by the
decoder's divider into the area products, 10.3 ps inside the period.

Only two attempts were needed; no target of the ECO is missed.

Worst paths by class
~~~~~~~~~~~~~~~~~~~~

Worst setup slack in func mode by path class, from
``python3 scripts/timing_paths.py build/signoff/detpost`` and
``build/signoff/detpost_eco1`` on the two sign-off runs of the make signoff
below (all at SS; the class names are those of ``timing_paths.rst``):

==============================  ==========  ==========
class                           1.0 (ps)    1.1 (ps)
==============================  ==========  ==========
decode products                 +15.1       +15.1
merge loop                      +20.1       +20.1
IoU compare                     +20.6       +20.6
``det_ready`` to egress         +17.6       +21.4
other                           +26.7       +26.7
memory read                     +51.9       +51.9
hold, scan shift (FF)           +8.6        +8.6
==============================  ==========  ==========

The ECO leaves the register-to-register classes as they were. ``det_ready``
into ``egress_busy`` gained 3.8 ps, since that register is now SLVT and
needs less setup; the other hold classes moved by 0.1 ps at most. The class
that set the view, the root gate's enable, is not among the worst flat paths
at all: it went from +48.4 to +83.9 ps flat (table above), and from 693.8
to under 662.7 ps in the view.

Sign-off
--------

``make signoff`` from a clean checkout of ``8690a1b`` (from 08:22 to 10:03) built
release 1.0, ran the ECO on it and signed off both layouts, each with its
own configuration. The ECO's configuration, ``signoff/detpost_eco1.toml``,
includes the locked limits of ``detpost`` unchanged and freezes the routed
layout of 1.0 (``base/6_final.def``) as its start, keeping the ports, pins,
pin order, outline, logic, clock tree and placement:

The frozen check passed 7 of 7 items, each with 0 changes (ports, pins,
pin order, outline, logic, clock tree, placement), with the figures
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 17,
``cells_moved`` 0 and ``nets_rerouted`` 11.

The sign-off counts a change of threshold flavour as a resize (17 cells),
where the stage's own count, by footprint, gives none. Eleven nets were
routed again by the router's incremental pass, though no cell moved.

Before and after
~~~~~~~~~~~~~~~~

Flat figures are those of the two sign-off runs of that ``make signoff``;
the views, SLVT share and idle power those of its own checks on each
layout.

========================================  =================  =================
figure                                    1.0 (detpost)      1.1 (detpost_eco1)
========================================  =================  =================
SS view, core_clk minimum period          693.8 ps           662.7 ps
FF view, core_clk minimum period          462.3 ps           462.3 ps
setup, func, SS / TT / FF                 +15.1 / +109.5 /   +15.1 / +111.4 /
                                          +158.5 ps          +158.5 ps
hold, func, SS / TT / FF                  +19.9 / +14.8 /    +19.9 / +14.8 /
                                          +8.6 ps            +8.6 ps
setup, shift, SS                          +387.5 ps          +387.5 ps
hold, shift, FF                           +8.6 ps            +8.6 ps
SLVT logic cells (share)                  190 (0.18%)        207 (0.19%)
cells, idle with ring_clk running, TT     0.395 mW           0.397 mW
cells, full load, TT                      35.308 mW          35.311 mW
idle against full load (limit 15%)        1.1%               1.1%
leakage, workload at TT                   1.9488 mW          1.9494 mW
total power, workload at TT               96.520 mW          96.523 mW
static IR drop, VDD (limit 2%)            1.23%              1.23%
compare points on random cycles           369                232
========================================  =================  =================

Setup at TT rose by 1.9 ps, where ``det_ready`` into ``egress_busy``
binds, since that register is SLVT now. Every other slack, the power within
0.003 mW and the drop are as in 1.0. The two netlists differ only in the
flavour of 17 cells, yet the proof left a different set of points to the
random runs in each run (``u_decode.row_5[*]`` in the 1.0 run only), so
that count moves from run to run.
