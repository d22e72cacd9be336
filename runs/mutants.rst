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

Survivors of the 1.634 GHz grade
--------------------------------

The sign-off mutant check of the grade (``signoff/detpost_1634.toml``)
left three survivors, which no run of the main bench killed. Each was
read against the grade's RTL in ``build/grade_1634/src`` and the exact
condition under which it could reach the ports was written down. A probe
for each condition is bound into the RTL beside the main bench
(``grade_1634/tb/detpost_survivor_probe.sv``), and ``make survivor-probe``
runs the bench's nine runs of the design file and ``any_class`` and
``any_class_ring`` with the probes, one after another. A probe prints one
verdict line a run. It fails at the first cycle where its condition holds,
and it fails a run in which the mutant's change never showed inside the
block.

For (a) and (b) the probe runs the mutant's own logic beside the original
and compares the two where the change could leave the unit. For (a) that
is a copy of the sorter's network, the merger and both run buffers, fed
with the mutant's lane 15 and driven by the block's own control, compared
at every key that the decoder takes (only its pointer bits are used). For
(c) the mutant differs from the original only in a cycle where a read of
bank 1 meets a write of another bank. The argument is that no read meets
any write, so the probe fails on every meeting.

====  ==============================  ====================================  ==================================  ====================
id    mutant                          condition at the ports                figures of the 11 runs              outcome
====  ==============================  ====================================  ==================================  ====================
a     ``detpost_sorter.sv:47``, bit   a candidate pointer differs; slot 15  slot 15 differs on 50,850 sort      not visible in any
      2 of ``p - fill`` stuck at 0    differs only while ``fill`` is 8 to   edges; 30 of 5,043 launches carry   run: 14,889
      for slot 15                     11, which leaves lane 15 invalid,     a different (invalid) lane 15, 30   candidate pointers
                                      and ``group[15]`` is never read       sorted rows differ and 16 of them   equal
                                      (``15 < fill`` never holds)           reach the decoder's read port
b     ``decode_divider.sv:60``,       a valid record loads ``part_2_17``    171 divider runs; the copy differs  not visible in any
      ``step <= LAST_BIT`` as 0 for   and ``part_3_17`` (advance with       on 2,648 edges, all while busy;     run: no valid load
      the ``quotient_high`` load      ``valid[16]``) while the mutant's     14,563 valid loads, the nearest 17  while the copies
      only                            copy differs                          post clock edges after the last     differ
                                                                            difference
c     ``record_store.sv:27``,         ``rs_we``, ``rr_en``,                 19,863 writes, 14,865 reads (2,382  not visible in any
      ``~rs_we`` stuck at 1 for bank  ``rr_bank == 1`` and                  of bank 1), 171 handovers from      run: no meeting
      1                               ``rs_bank != 1`` in one cycle, with   writes to reads, 0 meetings; the
                                      the bank's data used after it         nearest read is 14 core cycles
                                                                            from a write
====  ==============================  ====================================  ==================================  ====================

Mutant (a) takes key ``11 - fill`` of the cycle into slot 15 while
``fill`` is 8 to 11, and key ``11 - fill`` is exactly what lane 11 carries
in the same cycle. Such a launch is the flush of a partial group, so the
mutant's row holds a copy of lane 11's key, with the valid bit clear, in
place of a zero. It sorts behind every valid lane, and the merger marks
the tail of a run's last row invalid, so the copy never reaches a
candidate. The workload and ``frame8mp`` runs have no partial group with
``fill`` of 8 to 11, and their slot 15 differs only in loads that nothing
reads. Mutant (b) lives in the copy of the quotient that the grade added.
Its copy holds zero from the start edge to DONE and equals the quotient
after it, and ``ready`` stays low until then, so no candidate issues
before the difference is gone. Only ``any_class_ring`` reads no record of
bank 1, so mutant (c) could not act there at all.

Probes seen to fail
~~~~~~~~~~~~~~~~~~~

Each change below was made to a copy of the grade's source under
``/var/cache/survivor_scratch`` and the check was run on it with
``SURVIVOR_PROBE_SOURCE`` set to the copy, and with
``SURVIVOR_PROBE_PLUSARGS=+max_errors=1000000`` for the bad inputs, so
that the bench ran on past its own errors.

The three mutants were applied by hand first. The bench passed all 11 runs
on each of them. The probes of (a) and (b) then found no difference on any
edge and reported every run as not exercised, which shows that their copy
of the mutant is the mutant. The probe of (c) passed, since the mutant
leaves the write and read enables as they are. None of the mutants makes
its condition visible, so each probe was shown to fail on a bad input that
breaks the argument:

================================================  ======================================================================
bad input                                         result
================================================  ======================================================================
For (a), lane 15 marked valid in every group:     ``sorter_slot15`` fails 9 of 11 runs, such as
``(FILL_BITS+1)'(p) < sum || p == 15``            ``lane 15 differs while valid (fill 10, sum 10)`` at 28,910.398 ns
                                                  (``random`` seed 1); workload and ``frame8mp`` pass, having no such
                                                  group
For (a), every lane of a run's last row read as   ``sorter_slot15`` fails ``random`` seed 1:
valid by the merger: ``rd_valid[i] = 1'b1``       ``candidate 122 takes pointer 07c, the mutant's 07b`` at 54,894.928 ns
For (b), the divider started again at the issue   ``divider_busy_read`` fails all 11 runs, such as
of candidate 8: ``.start(post_start | restart)``  ``valid record takes ratio_high 0033, the mutant's 0000`` with area
with ``restart = issue && next_index == 11'd8``   bits 31:16 of 0004 at 36,201.680 ns (workload)
For (c), the ingress takes ``post_start`` as its  ``store_read_write`` fails ``random`` seed 2 (9 meetings, 2 that open
``frame_done``, so the next frame can arrive      bank 1 in the mutant, first ``read of bank 1 in a write of bank 0`` at
while the decoder reads                           13,916.631 ns) and ``backpressure`` (10 meetings, 4)
================================================  ======================================================================

A third input for (a), one candidate more than ``min(K, n)`` (``cand_count
<= candidates + 11'd1``), did not make the probe fail: in these runs the
key at the first invalid position was the same with and without the
mutant. The input for (c) gave no meeting in the other nine runs, whose
next frame did not arrive while the decoder read. The main bench itself
failed some runs of every bad input: ``cases`` alone for the first, 4 runs
for the second, 10 for the divider restart and all 11 for the other two.

Argued and simulated
~~~~~~~~~~~~~~~~~~~~

Simulated: on the 11 runs of the check, and on 70 more by hand (seeds 3
to 12 of ``random``, ``backpressure``, ``resets``, ``errors``, ``config``,
``any_class`` and ``any_class_ring``: 1,078 frames, 195 differing rows,
123 of them read by the decoder), the changes of (a) and (b) occurred
inside the block and never reached a compared point, and reads and writes
of the record store never met (nearest 14 core cycles). For those runs
this is as strong as simulating the mutant, for the signals compared.

Argued, not simulated: that no input sequence makes a read meet a write,
that the decoder's pipeline is empty whenever the divider starts, and
that an invalid lane never becomes a candidate. The probes run on the
RTL in the project's simulator only, not in the sign-off's, and the
sign-off still counts the three as survivors.
