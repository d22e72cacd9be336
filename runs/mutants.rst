Mutants: survivors answered
===========================

The first mutant run on the passing bench caught 26 of 30 mutants over
all modules and 17 of 20 in control logic, above the bars of 85% and 70%,
and left seven survivors. Each was read against the RTL and either
answered with a test or shown to change nothing at the ports.

====  =================================================  ===================================================
id    mutant                                             outcome
====  =================================================  ===================================================
1     sorter, bit 2 of ``p - fill`` stuck at 0           not visible: it only writes slot 15 of a group while
                                                         that slot is marked invalid, and invalid lanes are
                                                         never read
2     egress, ``~empty`` inverted in ``egress_busy``     not visible: clock power only; gone since the gate
                                                         enables became flip-flops
3     control, reset value of ``phase`` bit 0            not visible: the root and sort gates stay open until
                                                         the first frame, which runs as before
4     decoder, ``area_16[12]`` stuck at 1 in sarea       caught by ``errors`` (table sweep) and by the new
                                                         ``nms_boundary`` case
5     NMS, ``kept == 4`` stuck at 0                      caught by the new rate check (``random`` seed 2, 47
                                                         cycles over) and the ``config`` step with four kept
6     NMS, lost reset of ``tail_valid``                  caught by the new ``resets`` step: a 3-cycle core
                                                         reset during the first NMS decisions, then the same
                                                         frame again
7     record store, ``~rs_we`` stuck at 1 in a read      not visible: writes and reads never meet, because
                                                         the frame phases do not overlap
====  =================================================  ===================================================

The new tests:

* The bench fails a frame whose time from the first detection to the
  summary, minus 10, minus the sum of ``max(1, ceil(kept/4))`` over its
  candidates, is above zero, wherever ``det_ready`` stayed high. The
  worst frame on the RTL is at -7 cycles.
* ``tests/cases/nms_boundary`` holds 74 same-class pairs, one box inside
  the other, whose intersection equals the sum of the scaled areas (both
  kept) or exceeds it by one (one suppressed), with areas from 1 to
  2^32 - 1.

After the change to the gate enables the draw moved. The second run
caught 27 of 30 and 18 of 20. Its survivors are 1, 3, 7 and two new
ones, each changing only clock power: ``write_ptr[0]`` stuck at 0 in the
egress busy flag's next value, and the root enable's ``in_valid |
core_busy`` stuck at 1. No test at the ports can see clock power, so
these stayed as survivors until the gating testbench below.

The whole sign-off run of 20:45 on the frozen RTL caught 27 of 30 and 19
of 20. Its four survivors are among those above: the sorter's ``p - fill``
bit (1), the reset value of ``phase`` bit 0 (3), ``write_ptr[0]`` stuck at
0 in the egress busy flag's next value, and ``~rs_we`` stuck at 1 in a
record-store read (7).

The run of 23:21 (``build/signoff/c1``: design, bench, coverage and
mutants) adds the gating testbench ``tb/detpost_gating_tb.sv`` as an
extra bench. It counts the edges of every gated clock and fails on a
root edge in idle, a unit clock outside its phases or a ring edge
between commands. The run drew the same mutants as that of 20:45 and
caught 29 of 30 and 19 of 20.

======  ==============================================  ========================================
mutant  survivor of 20:45                               outcome at 23:21
======  ==============================================  ========================================
1       sorter, bit 2 of ``p - fill`` stuck at 0        survives, not visible (row 1 above)
6       control, reset value of ``phase`` bit 0         caught by the gating bench's ``resets``
                                                        run: root and sort clock edges in the
                                                        idle gap after reset
20      egress, ``write_ptr[0]`` stuck at 0 in the      caught by ``resets``: a root clock edge
        busy flag's next value                          in idle once the pointers are left odd
108     record store, ``~rs_we`` stuck at 1 in a read   survives, not visible (row 7 above)
======  ==============================================  ========================================

The root enable's ``in_valid | core_busy`` stuck at 1 is not in this
draw. Applied by hand to a copy of the RTL, it fails every run of the
gating bench on the first edge after ``npu_ready`` rises from reset
(``clock_gating.rst``). An extra bench does not count at a release,
where the main bench alone stands at 27 of 30 (90%) and 19 of 20 (95%)
in the same run.
