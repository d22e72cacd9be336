Functional ECO for release 1.2
==============================

Release 1.2 adds the ring field ``nms_any_class`` (chain bit 431), which
makes suppression ignore the class, to the routed layout of release 1.1 by
a functional ECO. With the field at 0 the block behaves as 1.1 does. The
RTL, constraints, model and bench of 1.0 and 1.1 stay in the checkout as
they are. The change to each stands in ``eco/`` as a patch, which make
applies to a copy of the checkout in ``build/eco2/src`` (``make
eco2-source``); a patch that does not apply exactly stops the build, and
the patched case generator must write the released cases unchanged. The
stage is ``flow/eco_function.tcl``; ``make eco2-final`` runs it on the
routed database of 1.1 and finishes its layout as the flow variant
``eco2``.

All stage figures below come from the router's timer with both corners
loaded on the stage's own extraction, unless a line names a sign-off run.

The change
----------

==========================  ====================================================================
patch                       change
==========================  ====================================================================
``eco/rtl.patch``           ``hold_any_class`` beside the hold register (loaded from
                            ``chain[431]`` by an update that is taken, reset under the hold
                            register's rule), ``stage_any_class`` beside the staging copy,
                            ``active_any_class`` in u_ctrl beside the active copy, capture of
                            ``hold_any_class`` into ``chain[431]``, and ``any_class ||`` ahead
                            of the class compare in ``match_q`` of all eight IoU units
``eco/constraints.patch``   the new hold-to-staging crossing joins the one-period bound and the
                            hold false path of the hold register, in both modes
``eco/model.patch``         the field in the bit-exact model, and nine directed cases of the
                            mode, written by the patched case generator
``eco/bench.patch``         the main and gating benches drive bit 431 from the test's
                            configuration, keep random values on 429 and 430, expect the field
                            on read-back, and their reference follows it; three new runs
                            (``any_class``, ``any_class_ring``, ``workload +any_class=1``)
==========================  ====================================================================

The reference netlist is the patched RTL synthesized flat by
``tools/synth.tcl`` with the patched functional constraints (``make
eco2-synth``): 82,881 cells and 19,373 registers against 83,092 and 19,370
for 1.0. It names the new registers ``u_ring.hold_any_class$_DFFE_PP_``,
``u_ring.stage_any_class$_DFFE_PP_`` and ``u_ctrl.active_any_class$_DFFE_PP_``,
the first behind the ring gate and the other two behind the root gate. The
stage reads those names from the run's register list and stops if the list
holds any other register that the layout lacks.

Netlist edits
-------------

Each new flip-flop copies bit 421 of the register beside it in the RTL
(the lowest bit of ``iou_thr``, which resets to 0 as the field does, and
lies on the side of the block nearest the IoU units): the master, the clock
gate, and the enable and reset terms. The copy walks the bit's next-state
cone and copies only the cells that depend on the bit's own output or its
source, which are mapped to the new register's. The enable and reset terms
are shared. Each flip-flop hangs on the clock leaf net of the nearest
flip-flop behind the same gate and takes the scan enable of its nearest
scan flip-flop.

In each IoU unit the class bits meet in one OR gate with the unit's invalid
terms (OR4 in the main bank, OR4 or OR5 in the hazard bank). The stage finds
that gate as the net of least register support in the ``match_q`` cone that
sees all six class bits, and ANDs its output with (not ``any_class`` or
invalid): an OA21 where one invalid term comes in, an OA31 where two do.
``chain[431]`` gets an AO31 that ORs (``ring_rst_n`` and ``ring_capture``
and the field) into its next state, where a capture used to load 0.

=========================  =====  ==================================================================
cells                      count  role
=========================  =====  ==================================================================
SDFHx1                     3      the hold, staging and active copies of the field
AO32x1, INVx1              3, 3   the copied next-state terms and true outputs of the copies
AO31x2                     1      capture of the field into ``chain[431]``
OA21x2, OA31x2             4, 4   the class term of the main and hazard banks
BUFx4                      18     repeaters on connections longer than 40 um: 3 from the active
                                  copy to the IoU units (119 um), 7 on the scan links to the
                                  chain ends, 8 into the copied terms and the capture gate
=========================  =====  ==================================================================

The 36 cells were placed at their loads, and the detailed placer put them
into free sites with every cell of the start locked. 713 fill cells were
taken out in windows of 6 um by 4 rows around them and the gaps filled
again. The stage routed 74 nets again (the new ones, the leaf clock nets
and scan enable nets that gained a sink, and the nets whose pins changed),
and detailed routing ended with no violation. Hold was not repaired, since
no path was short of the 5 ps margin.

Scan
----

The hold copy ends chain 15 (ring_clk, 865 to 866 flip-flops). The staging
and active copies end chains 13 and 7, the chains of 1,233 flip-flops whose
scan output ends lie nearest; the core chains now hold 1,233 or 1,234. The
stage traces every chain from its scan input port through the scan inputs,
buffers and inverters to its scan output buffer, before and after the edit,
and writes its own chain report and listing, which the scan shift check and
the floorplan check of this layout read.

Timing at the compare stage
---------------------------

The IoU units' compare stage ends at their ``match_q`` registers. Its worst
path at SS runs from ``u_nms.tail[2][0]`` to
``u_nms.g_hazard[2].u_iou.match_q`` through the width and height
subtraction, with +15.4 ps before the ECO and +15.5 ps after it. The new
paths from ``active_any_class`` to the units have +173.8 ps, the worst into
``u_nms.g_main[1].u_iou.match_q``.

A first placement of the active copy beside the IoU units put about 300 um
of wire between it and its enable and source, and missed setup into its
own D by 511.6 ps. A second beside bit 0 of the active copy, about 300 um
from the units, missed the compare stage by 95.2 ps through six repeaters.
Bit 421 sits 119 um from the units, and the three repeaters there leave
+173.8 ps. The sign-off then found the slew of the copied terms and the
capture gate over its limit (up to 741 ps at SS) where an inverter of the
start drove them over 116 um, which the repeaters on long connections cured,
and shift-mode hold missed by 32.0 ps at FF from ``hold_any_class`` to
``stage_any_class``, which the shift constraints now bound like the rest of
the hold register.

Sign-off
--------

``make signoff`` from a clean checkout of ``89b8dfb`` (15:11 to 17:46)
rebuilt 1.0, 1.1 and 1.2. The run on ``signoff/detpost_eco2.toml`` passed
every check but one fault replay::

   PASS  frozen       7 of 7 items passed, 590 s
   PASS  goals        11 of 11 items passed, 0 s
   FAIL  faults       5 of 6 items passed, 346 s
           fail reset_det_valid_dropped: the command exited with 0 and did not print 'reset_check: det_valid unknown on'
   SIGNOFF FAIL detpost_eco2 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The fault script ``tests/faults/reset_drop.py`` ignored its argument and
damaged the checkout's ``rtl/detpost_egress.sv``, while the command checked
the patched copy, which was whole. With the script taking its argument
(``b49022d``), the fault fails the reset check of the copy as it should
(``reset_check: det_valid unknown on 2987 checked cycles``), and the
release run in ``release_1.2.rst`` replayed all seven faults.

The frozen check against the final DEF of 1.1:

===============  ======  ==================================================
figure           value   note
===============  ======  ==================================================
ports            0       changes
pins, pin order  0, 0    changes
outline          0       changes
placement        0       no start cell moved or removed
clock_tree       0       beyond the three new sinks under ``except``
cells_added      36      goal at most 60
cells_removed    0       goal 0
cells_moved      0       goal 0
cells_resized    0
nets_rerouted    85      the stage's own count is 74 nets whose pins changed
===============  ======  ==================================================

Equivalence
-----------

* The sign-off's equivalence of the final netlist with the reference
  netlist proved all 19,374 next states, 19,373 clocks and resets, 132
  outputs and 2,710 memory inputs, with no undecided point.
* Its RTL check against the patched RTL proved all but 369 of 60,961
  compare points; those rest on 64 random runs of 20,000 cycles, which
  found no difference (1.0's run of the same make signoff also left 369,
  and 1.1's 232).
* The project's own step, ``make equivalence-eco2``, proved the routed
  netlist of 1.2 equal to the patched RTL (``Verdict: EQUIVALENT (exit
  0)``, in the same make signoff and in the CI run of ``89b8dfb``). Against
  the RTL of 1.1 the same step failed (``Verdict: NOT-EQUIVALENT (exit
  1)``), as it should.

Before and after
----------------

=====================================  ===============  ===============  ===========================
figure                                 1.1              1.2              run
=====================================  ===============  ===============  ===========================
SS view, core_clk minimum period       662.7 ps         662.7 ps         ``make check-model``
FF view, core_clk minimum period       462.3 ps         462.2 ps         ``make check-model``
flat setup, worst of both modes        +15.1 ps (SS)    +15.1 ps (SS)    sign-off
flat hold, worst of both modes         +8.6 ps (FF)     +8.6 ps (FF)     sign-off
IoU compare stage, worst at SS         +15.4 ps         +15.5 ps         the stage
SLVT logic cells                       207 (0.19%)      207 (0.19%)      ``make slvt-share``
standard cells, idle                   0.397 mW         0.397 mW         ``make idle-power``
standard cells, full load              35.311 mW        35.317 mW        ``make idle-power``
total power, workload at TT            96.52 mW         96.53 mW         sign-off
static IR drop                         1.23%            1.23%            sign-off
utilization after routing              60.28%           60.29%           sign-off
global route, edges over the adjusted  24               25               ``make global-route-eco2``
router violations                      0                0                sign-off
=====================================  ===============  ===============  ===========================

The view, SLVT, power and overflow figures are those of the make signoff of
15:11; the compare stage's are the stage's own. The overflow is that of a
global route of each finished database with the flow's settings, since the
ECOs route incrementally; the flow's own stage of 1.0 left 34 edges. None
is over the full capacity, and the edges lie in the same columns as those
of 1.1 (at x 115 to 120, 145, 165 and 195 um, the macro edges). The column
at x 165 um holds 14 edges against 12, and two repeaters of the capture
gate's inputs stand 5 um from it, at (170.0, 119.3): one edge more than
1.1 by the same measure, within the 34 of the flow's stage.

Picture
-------

.. image:: ../doc/images/detpost_eco2.png
   :width: 700

The nets that the stage routed again (purple) and the 36 added cells
(yellow rings) over the macros of the layout (``make
doc/images/detpost_eco2.png``). The cluster in the middle holds the three
flip-flops with their copied terms, and the groups at the east end are the
IoU units' gates. The long lines run to the ends of chains 7, 13 and 15 at
the die's edges, from the capture gate of ``chain[431]`` to the ring's
input buffers, and along the clock and scan enable nets that gained a sink.

Not checked
-----------

* The bench tests of the mode run on the RTL and, in the sign-off's gate
  simulation, on the reference and the final netlist; the workload's power
  is taken with the field at 0 only.
* The stage's timing and the compare stage figures come from the router's
  timer with both corners loaded; the sign-off's are one corner a run.
* The stage adds repeaters on every new connection over 40 um from its
  driver, scan links included, without timing each one first; 18 of the 36
  cells are repeaters. The capture gate's inputs come from the ring's input
  buffers over about 100 um, although those nets already reach cells near
  the gate, and their repeaters stand beside the column of overflow edges
  that gained two. Measuring from the nearest existing load would have
  spared them; that was not tried.
