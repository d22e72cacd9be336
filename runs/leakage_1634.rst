Leakage ECO of the 1.634 GHz grade
==================================

The grade closed at 612 ps with 25,114 SLVT cells, and its standard cells
leak 2.75 mW at SS by the timer. Release 1.4 (``detpost_1634_eco1``) swaps
cells of the grade's routed database to a slower flavour in place, which
changes only the threshold implants. ``make leakage-final`` runs
``flow/eco_leakage.tcl`` on ``grade1634/5_route.odb`` and finishes the result
as the flow variant ``grade1634_eco1``; the grade's own database and views
are not touched.

Leakage figure
--------------

``flow/report_leakage.tcl`` loads one corner a session, every flavour with
one Liberty file a group, and sums the timer's leakage of each standard cell
(``make leakage-report``, default activities, the same script on both final
databases). Taps, fill and decap have no Liberty cell and count zero. The
memories are reported apart (1.805 mW at SS).

========  =======  ============  ============  =====
corner    flavour  1.3 (mW)      1.4 (mW)      ratio
========  =======  ============  ============  =====
SS        SLVT     1.9419        0.6581
SS        LVT      0.8095        0.2773
SS        RVT      0             0.1074
SS        all      2.7515        1.0428        37.9%
TT        SLVT     0.3169        0.1059
TT        LVT      0.0838        0.0288
TT        RVT      0             0.0079
TT        all      0.4007        0.1426        35.6%
========  =======  ============  ============  =====

In the grade, the timer's groups at SS were 1.15 mW sequential, 1.42 mW
combinational and 0.18 mW clock. The 3,699 SLVT scan flip-flops held most of
the sequential part. The synthesized names are flat, so a split by unit or
path class was not possible from the names, and the split by flavour stands
for it.

Policy
------

- Margin. An end keeps at least the lesser of its slack before the ECO and
  15 ps (the sign-off's 10 ps plus the 5 ps by which the flow's extraction
  read the grade better than the sign-off), at SS and FF in one session with
  the grade's extraction. Hold keeps the lesser of its slack and 5 ps. Slew
  and capacitance violations may not rise from zero. The timer moved ends that
  no swapped cell touches by up to 0.01 ps, so a tolerance of 0.02 ps applies.
- Order. SLVT to LVT first, then LVT to RVT. Rounds take the cells whose
  slack covers 12, 6, 3, 2 and then 1 times the estimated loss of one swap
  (8 ps SLVT to LVT, 15 ps LVT to RVT), the largest leakage saving first, in
  batches of 4,000 with a full timing update after each.
- Undo. Cells of the batch on a broken path, on its nets, or on the clock
  nets of its two registers are swapped back, until no end is broken. Where
  none is found the batch cells in the end's fan-in go back, and failing
  that the whole batch.
- Kept. Clock buffers, clock gates, memories, the two root enable flip-flops
  with the cones into them and from them to the root gate (948 cells), and
  every flip-flop that is not a scan flip-flop.
- Libraries. RVT LEF and Liberty are read. A batch stops with an error if an
  instance has no Liberty cell or fewer masters changed than it named. The
  kit's fast RVT Liberty has no A to Y arc for XOR2x1, XOR2x2, XNOR2x1 and
  XNOR2x2, which the timer reported on reading, so these never go to RVT.

Attempts
--------

========  ================================================  ================  ==============
attempt   change                                            SS leakage        flow setup
========  ================================================  ================  ==============
1         flip-flops kept, no RVT LEF in the database       no RVT swap       \-
2         RVT LEF read, flip-flops kept                     63.6% of 1.3      +14.45 ps
3         scan flip-flops swapped too                       37.9%             +14.54 ps
4         as 3, scan enable held off as at sign-off         37.9%             +14.54 ps
========  ================================================  ================  ==============

Attempt 1 found no RVT twin for any cell, since the grade's database holds
only LVT and SLVT masters, and stopped after SLVT to LVT (16,093 cells). The
timing-only trial is attempt 2: 16,093 cells to LVT and 64,500 to RVT left
1.75 mW at SS, over the 60% target, because the sequential group stayed at
1.15 mW. Attempt 3 let scan flip-flops swap as well, and added their clock
nets to the undo search, since a flip-flop's clock pin of another flavour
moves its neighbours' clock arrival. It reached 37.9%, but the route check
read +9.4 ps: the ECO had read the constraints with scan enable free, so the
setup at the scan flip-flops' D pins came from other arcs. Attempt 4 times
with scan enable held at 0, as the sign-off does, and is the released stage.

The released run swapped 18,636 cells SLVT to LVT and 73,553 LVT to RVT,
and undid 4,921 and 14,614 swaps. Its log ends::

   eco_leakage: SLVT to LVT: 18636 cells in all
   eco_leakage: LVT to RVT: 73553 cells in all
   eco_leakage: leakage ECO: setup 14.54 ps, hold 6.11 ps, 6478 SLVT, 23619 LVT, 73553 RVT logic cells, slew violations 0, capacitance violations 0

Slack at SS
-----------

Setup slack of every timed end at SS, with the grade's extraction and scan
enable held off (``flow/report_slack_histogram.tcl`` on both routed
databases, 41,749 ends with a finite slack each).

==============  =======  =======
slack (ps)      1.3      1.4
==============  =======  =======
under 10        0        0
10 to 15        2        4
15 to 20        2        899
20 to 30        7        3,535
30 to 50        357      5,032
50 to 100       1,685    5,168
100 to 200      10,371   3,942
200 and more    29,325   23,169
==============  =======  =======

As expected, the swap moves many ends toward the margin. The two ends added
below 15 ps kept their 1.3 slack.

Before and after
----------------

===============================  ===============  ===============
figure                           1.3              1.4
===============================  ===============  ===============
route check setup / hold         +14.3 / +5.1 ps  +14.6 / +6.1 ps
SS view, core_clk                595.3 ps         600.4 ps
FF view, core_clk                408.8 ps         425.2 ps
cell leakage SS / TT             2.75 / 0.40 mW   1.04 / 0.14 mW
idle / full load (TT, 612 ps)    0.802 / 41.54    0.433 / 39.75 mW
SLVT / LVT / RVT                 24.1 / 75.9 / 0  6.2 / 23.3 / 70.5 %
cells                            104,283          104,283
===============================  ===============  ===============

The 1.3 column is from the make signoff of 0e67b67, except the route check,
the leakage and the histogram, which were run in this build on the grade's
database. The 1.4 column is from ``make leakage-final``, ``make
check-route-leakage``, ``make leakage-report`` and the own checks of the
layout (``make slvt-share scan-shift reset-check-netlist idle-power
clock-report check-model check-floorplan`` on it, all passing). LEF is byte
for byte that of 1.3. ``make equivalence-leakage`` proved the routed netlist
equal to the grade's RTL.

.. image:: ../doc/images/detpost_1634_eco1.png
   :width: 700

The ECO's layout with its 6,478 SLVT cells in green and its 24,252 LVT
cells in yellow, clock buffers and kept cells included; the 73,553 RVT
cells are the grey ones (make ``doc/images/detpost_1634_eco1.png``). The
SLVT cells that stayed lie where the grade put most of them: the merge
channel, the decoder's products north of it and the NMS column in the east.

Sign-off
--------

The first sign-off run of ``signoff/detpost_1634_eco1.toml`` on an earlier
build of the same stage failed on its configuration, not on the layout: a
goal named a figure that the sign-off does not measure, the scan fault read
the chain listing of 1.0 and the SLVT fault swapped only LVT cells. With
those mended (``leakage_power_mw``, the ECO's own listing, and a fault that
swaps RVT cells as well), ``signoff run signoff/detpost_1634_eco1.toml
--record -j 6`` on the build of ``0a0c01d`` ran from 19:57 to 21:19 and
wrote the configuration's rows of ``runs/signoff.csv``::

   PASS  frozen       26 of 26 items passed, 708 s
   PASS  goals        8 of 8 items passed, 0 s
           note: leakage_power_mw = 1.9805, with no bound
   PASS  faults       6 of 6 items passed, 441 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS detpost_1634_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

==============================  ==============  ==============
figure (sign-off)               1.3             1.4
==============================  ==============  ==============
setup, func SS / TT / FF        +9.3 ps         +9.55 / +73.1 / +103.9 ps
setup, shift SS                 \-              +248.4 ps
hold, both modes, FF / SS       +4.5 ps         +6.1 / +18.8 ps
total power, workload at TT     105.37 mW       104.16 mW
leakage, memories included      2.30 mW         1.98 mW
IR drop                         1.23%           1.228%
clock slew at TT                28.5 ps         28.1 ps
port register skew              10.9 ps         11.0 ps
cells resized / added / moved   \-              84,008 / 0 / 0
nets rerouted                   \-              0
==============================  ==============  ==============

The sign-off's setup slack at SS is 9.55 ps, as close to its 10 ps margin
as the grade's own 9.3 ps, because the flow's extraction read the ECO's
worst end 5 ps better, which the 15 ps margin of the stage allowed for.
The RTL check left 370 of 61,495 compare points to random cycles; ``make
equivalence-leakage`` proved the routed netlist equal to the grade's RTL.
The sign-off's leakage figure falls by 0.32 mW only, since 1.80 mW of it is
the memories', which the ECO does not touch.

What went unchecked
-------------------

- The ECO times the func mode only. Shift mode is left to the sign-off's
  timing check.
- The flow's extraction stands in for the sign-off's, with the 5 ps margin.
- The release's ``make signoff`` from a clean checkout and its release run
  are recorded in ``release_1.4.rst``.
