Clock gating: idle clocks seen by a testbench
=============================================

The sign-off mutant runs left three survivors that change nothing at the
ports and keep clocks running while the block is idle:

* the root enable's ``in_valid | core_busy`` stuck at 1 (second mutant
  run), which leaves ``clk_core`` running at all times;
* ``write_ptr[0]`` stuck at 0 in the egress busy flag's next value, which
  holds ``egress_busy`` high, and the root gate open, whenever the
  pointers are left odd after a frame;
* the reset value of ``phase`` bit 0, which starts the control unit in
  INGRESS, so the root and sort gates stay open from reset to the first
  frame.

The main testbench judges the ports only, because it must also run on
the flat netlists. Idle power is one of the block's main targets, so a
gate that never closes has to fail a test.

Testbench
---------

``tb/detpost_gating_tb.sv`` drives the same top and binds a probe into
each of the six gate cells. A probe finds its gate by the wrapper
instance name in its own path (``u_gate_root`` and so on), which the
mutant runs keep when they flatten the design, and counts the edges of
the gated clock. At every core and ring edge the bench compares these
counts with what the ports allow, using the gate rules of the plan
(Clocks and gating). It is listed under ``[[extra_bench]]`` in
``signoff/detpost.toml``, so the coverage and mutant checks run it. An
extra bench counts for coverage and mutants but not at a release, where
the main bench alone must reach the bars, and gatesim never runs it.

The rules checked at each edge:

=======  ================================================================
gate     check
=======  ================================================================
input    passes exactly the edges that accept a beat, and none for a beat
         without ``npu_sof`` outside a frame
root     passes every edge from the one after the sof beat is accepted to
         the one that hands the summary over, then none until the next
         beat or ring transfer; none after ``npu_ready`` has risen from a
         reset; during a transfer it may run until 5 core cycles after
         ``req`` falls
sort     starts two edges after the sof beat, runs unbroken, never runs
         outside a frame
merge    starts on the edge after the sort clock's last, runs unbroken,
         stays closed in a frame with no candidates and outside frames
post     starts after the merge clock and stops after it (right after the
         sort clock with no candidates), at least two edges before the
         summary is handed over
ring     passes exactly the edges with a command, the ring reset edges and
         the five edges after a taken update
all      every core gate passes every edge from the third after
         ``core_rst_n`` falls to the second after it rises, and every edge
         while ``scan_en`` is high
=======  ================================================================

===================  ==============================================================
run                  stimulus
===================  ==============================================================
``test=workload``    the main bench's workload frame (2 MP, 4,096 survivors,
                     K = 1,024), then its idle gap of 21 us
``test=frames``      seeds 1 and 2: a frame with K = 0 (the summary alone leaves the
                     pointers odd), a refused update, six random configurations with
                     ``det_ready`` high, random and with long stalls, ring writes
                     between and during frames, idle gaps with beats lacking
                     ``npu_sof``
``test=resets``      idle after reset, a second reset, a reset inside a frame, a
                     reset with the sof beat waiting at the port, a ring reset,
                     40 to 80 cycles of ``scan_en``, and a frame after it
===================  ==============================================================

In the mutant check of 23:21 the four runs took 1.0 s of CPU together
and the main bench 8 s. Built outside the sign-off, ``frames`` and
``resets`` passed on the RTL for seeds 1 to 40, and all four passed on a
flattened copy of the RTL from zeros, ones and random start values.

Survivors applied by hand
-------------------------

Each mutation was applied to a copy of ``rtl/`` outside the repository
and the bench was built with Verilator. First message of each run:

==============================  ==========================================================
mutant                          result
==============================  ==========================================================
root enable stuck at 1          all four runs fail: ``core cycle 58, step reset idle: root
                                clock edge in idle``, the edge after ``npu_ready`` rises
``write_ptr[0]`` stuck at 0     ``frames`` fails after the frame with K = 0: ``core cycle
                                13501, step no candidates: root clock edge in idle``;
                                ``resets`` fails at ``step reset with a beat waiting``;
                                ``workload`` passes, since its 190 records leave the
                                pointers even
``phase`` bit 0 reset value     all four runs fail: ``root clock edge in idle`` and ``sort
                                clock edge outside its phase`` from core cycle 58
==============================  ==========================================================

Three more faults were seen to fail: the sort enable also open in MERGE
(``merge clock did not start on the edge after the sort clock
stopped``), the ring enable without the synchronized ``ack`` (``ring
gate closed on a ring command or transfer``) and the input register's
gate also opened by ``root_en`` (``input register clock ran without an
accepted beat``).

Sign-off runs
-------------

::

    signoff validate signoff/detpost.toml
    signoff run signoff/detpost.toml --only design,bench --out build/signoff/c1_bench -j 4
    signoff run signoff/detpost.toml --only design,bench,coverage,mutants --out build/signoff/c1 -j 4

The first run of the last command failed to build the bench::

    ERROR coverage     1 of 2 items passed, 43 s
            error run: make exited with 2: Vbench___024root__0.cpp:151:79:
            error: '__Vfork_1__sync' was not declared in this scope

The sign-off build splits large functions, and the bench's tasks are
inlined into its one initial block, so the split lost the join of the
fork that started the clocks and the run. The clocks now start with
``join_none`` and the run follows the fork. The second run (23:07)
passed, and the run of 23:21 repeated it with the same verdicts after
names in the bench were changed:

::

    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        13 of 13 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 445 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 1 (all): rtl/detpost_sorter.sv:47: bit 2 of 'FILL_BITS'(p) - fill' stuck at 0
            note: survivor 108 (control): rtl/record_store.sv:27: '~rs_we' stuck at 1
    SIGNOFF PARTIAL detpost (not signed off): 4 passed

The draw is the same as in the whole sign-off run of 20:45.

========================  ===========  ==============  ===============
run                       all modules  control logic   survivors
========================  ===========  ==============  ===============
sign-off of 20:45         27 of 30     19 of 20        1, 6, 20, 108
``c1`` of 23:21           29 of 30     19 of 20        1, 108
========================  ===========  ==============  ===============

Mutants 6 and 20 are caught by ``detpost_gating_tb.test=resets``. The
root enable stuck at 1 is not in this draw and is caught only by hand
above. Coverage is unchanged (1,442 of 1,446 lines, 807 of 812
branches), since the gating bench reaches no line that the main bench
misses.

Not checked
-----------

* The unit clocks against their own events (``sort_done``,
  ``merge_done``, ``nms_done``), which the flattened netlist of the
  mutant runs does not keep. The bench checks their order within a
  frame, and the post clock's first edge only as later than the merge
  clock's first.
* The root gate edge by edge during a ring transfer. It is only bounded,
  from the update to 5 core cycles after ``req`` falls.
* A core or ring reset during a running transfer.
* Any netlist. The bench runs on the RTL only, so the clock tree, the
  gate cells' timing and glitches are not seen, and the idle power
  itself is measured by the idle power check, not here.
