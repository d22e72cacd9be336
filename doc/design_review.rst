Design review
=============

The plan was reviewed before design work by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown with a failing case, and the plan
was fixed. A second set of cases (S1 to S5) came from a later reading of
the plan and the requirements, and a third (C1 to C7) from a reading of
the signed-off layout and its records. Severity H means the block would
fail a requirement or could not be built as planned, M that it fails at an
edge or costs a large margin, L that a record the plan promises is missing. Test names are the testbench runs
(``+test=NAME``) and the model's checks.

========  ==============================================  ====  ==============================================  =================================================
id        failing case                                    sev   fix                                             covered by
========  ==============================================  ====  ==============================================  =================================================
R1        With one kept row in flip-flops, keeps at       H     Two rows in flip-flops, a full row waiting for  ``model/nms_schedule.py`` (review pattern and
          decisions 11 to 16 fill a row while candidate         an idle macro cycle and the partial row. A      random patterns, asserts at most two rows);
          13 reads the macros, and no idle macro cycle          third row is never needed, and the RTL and the  the RTL assertion in NMS; ``cases``
          is left to write it.                                  model assert it.                                (kept256); ``workload`` rate figure
R2        ``npu_ready`` rose when the decoder read the    H     ``npu_ready`` rises, and staging becomes        ``errors`` (zero survivors), ``config``,
          last record: a frame with no survivors hung,          active, only after the summary has entered the  ``cases`` (zero_survivors, kept256)
          and a new configuration reached the last              egress FIFO. An empty frame still ends with a
          candidates of the old frame.                          summary.
R3        An update while idle waited behind the closed   M     A pending ring request opens the root gate.     ``config`` (update while idle, then a frame
          root gate for the next frame's first beat.                                                            whose first beat needs the new thresholds)
R4        The root gate's enable straight from            H     The input register has its own leaf gate near   ``resets`` and ``config`` (first beat after a
          ``npu_valid`` missed the 270 ps budget by 64          the west pins, tapped ahead of the root gate;   long idle gap); placed timing of the leaf
          to 160 ps.                                            the root gate takes the registered valid.       gate's enable in runs/
R5        Two compare-exchange stages a cycle need about  H     Sorter at one stage a cycle (ten stages); the   placed timing in runs/; SLVT share script
          600 to 840 ps against 460 to 500.                     merge loop spreads five stages over four
                                                                cycles with SLVT there.
R6        A closed gate passes no reset edge: a reset     H     Each domain's reset is in every gate enable of  ``resets``; four-state reset simulation
          while idle left ``npu_ready`` high and                that domain.                                    (``make reset-check``)
          ``det_valid`` random.
R7        A toggle handshake read a ring reset after an   H     Four-phase level handshake. A ring reset alone  ``resets`` (after odd and even numbers of
          odd number of updates as a new request and            never changes the active copy; a core reset     updates, and during a transfer)
          loaded defaults.                                      alone completes a pending transfer.
R8        A synchronizer on ``ring_rst_n`` lost the bits  M     ``ring_rst_n`` is a synchronous input with the  ``resets`` (ring command on the first edge after
          shifted in the first cycles after reset.              ring's budget.                                  ``ring_rst_n`` rises)
R9        With every macro in its own x range the rows    H     North and south rows overlap in x, and          floorplan picture and channel sums in runs/;
          need 480 to 500 um against a 376 um core.             channels are sized from pin counts.             ``flow/check_targets.py`` in CI
R10       At W = 4 the 4-cycle loop makes top-k about     M     The loop depth and interleave follow W if W is  ``workload`` (top-k goal at the W that is set)
          10,340 cycles against 10,000.                         lowered.
S1        After a copy while idle ``req`` falls, the      H     ``ack`` is in the root gate's enable, so the    ``config`` (two updates while idle, and an
          root gate closes with ``ack`` high, and a             clock runs until the handshake is idle.         update after a ring reset, with no frame
          second update is refused or lost.                                                                     between)
S2        After a core reset in mid-frame the writer      H     The first record of every frame has ``first``   ``resets`` (core reset during output and during
          joins two frames' records, and the NPU's              set. Beats without ``npu_sof`` are discarded    ingress)
          remaining beats start a frame at the wrong            while no frame is open.
          position.
S3        After a reset with ``npu_valid`` low the root   H     ``npu_ready`` low keeps the root gate open,     ``resets`` (``npu_ready`` rises with
          gate closes before ``npu_ready`` can rise.            and ``npu_ready`` itself is on the free clock.  ``npu_valid`` held low)
S4        Nothing formed ``t/(1+t)`` from the IoU         H     The register holds t, and decode derives        ``cases`` and ``random`` (iou_thr 0x80: two
          threshold, so a register read as the scale            ``c = t/(1+t)`` in Q0.16 by a serial divider    equal boxes give one detection)
          kept even identical boxes.                            at the start of each frame's decode.
S5        Beat 0 was compared with the old thresholds,    M     A register stage on the root-gated clock sits   ``cases`` (first_beat), ``config``
          because the active copy loads on the same             between the input register and the
          edge that compares it.                                comparators, so the active copy loads first.
C1        The root enable stuck at 1, ``write_ptr[0]``    M     No RTL change. The plan gives the first and     gating testbench (``tb/detpost_gating_tb.sv``,
          stuck at 0 in the egress busy flag and the            last edge of each gate, and a second            an extra bench); ``runs/clock_gating.rst``,
          reset value of ``phase`` bit 0 each kept              testbench counts the edges of every gated       ``runs/mutants.rst``
          clocks running in idle, and no test failed.           clock against them.
C2        Idle power was taken without wires, so the      M     The idle-power check reads the routed SPEF      ``make idle-power``;
          clock tree's wire load was missing from both          and fails when it cannot annotate the nets.     ``runs/idle_power_wires.rst``
          windows.
C3        Global routing left 3,519 edges over the        M     The run buffers face a merge channel that lies  ``flow/check_targets.py`` in CI;
          adjusted capacity, because the merge logic            below the channel all record banks face, and    ``runs/floorplan_congestion.rst``
          reached the eastern run buffers over the              the A buffers stand upside down. 34 edges are
          macros on M6 and the record banks faced away          left (23 after repair), none over the full
          from the decoder.                                     capacity. Zero is not reached: the macros'
                                                                own buses take two thirds or more of M6, the
                                                                only layer over a macro; runs Q to W and ten
                                                                placer draws left 7 to 55.
C4        The plan promised cells by unit, and only       L     Cells by unit from the synthesis that keeps     ``make units``; doc/plan.rst, Cells by unit
          registers were recorded. The decoder is 55%           the units, against the estimates, with the
          over its estimate.                                    reasons for the decoder and the sorter.
C5        The own checks were shown to fail by hand       L     Each own check has a ``[[fault]]`` entry that   ``signoff run`` (faults);
          only, so nothing replays that they still can.         damages a copy of its input.                    ``runs/own_checks_faults.rst``
C6        The README showed placed cells without wires.   L     ``make images`` draws the routed layout with    ``doc/images/detpost_layout.png``
                                                                its wires and names each macro by its store.
C7        Setup closed with +12.4 ps, with no record of   M     The ten worst endpoints of each mode by path    ``scripts/timing_paths.py``;
          what limits the clock, and the two paths              class, with what limits each class. Neither     ``runs/timing_paths.rst``
          named at placement as needing RTL were not            RTL change was made.
          followed up.
========  ==============================================  ====  ==============================================  =================================================

Release 1.2
-----------

Release 1.2 adds ``nms_any_class`` by a functional ECO on the routed
layout of release 1.1. Its plan was read against the requirements, the
released RTL, bench and scripts, and four cases failed (E1 to E4). Three
more findings (F1 to F3) came from a reading of release 1.1 and its
records. The plan and the records were fixed as below.

========  ==============================================  ====  ==============================================  =================================================
id        failing case                                    sev   fix                                             covered by
========  ==============================================  ====  ==============================================  =================================================
E1        The released bench builds each ring word with   H     Interface change, stated in the interface       patched main bench on the ECO's RTL and both
          three random bits on top, since                       note: from 1.2 bit 431 must be written 0 for    netlists: ``config``, ``any_class_ring``
          ``ring_update`` ignored bits 429 to 431. With         class-aware suppression. The patched benches    (read-back after an update, a capture during a
          bit 431 a field, half of all loads set it: the        drive bit 431 from the test's configuration,    transfer and after each reset)
          read-back sees ``100`` against ``000`` and the        keep random values on 429 and 430, expect the
          next frame suppresses across classes while the        field on read-back, and their reference
          reference keeps the box.                              follows the field.
E2        "Fewer boxes kept, never more" is false. Boxes  M     The claim is dropped; the interface note gives  ``any_class`` and ``cases`` (class_aware_e2,
          A (class 0), B, C and D (class 1) in order,           the range and the order rules, and this case.   any_class_e2), both modes; ``model/test_model.py``
          with A-B, B-C and B-D over the threshold: the
          class-aware mode keeps A and B, the agnostic
          mode A, C and D.
E3        Chains 0 to 14 hold 1,233 or 1,234 flip-flops   M     Each new core flip-flop ends a different core   ``make scan-shift`` and ``make check-floorplan``
          and the scan targets allow a spread of 2; two         chain of 1,233; the hold copy ends chain 15.    on the ECO's layout and chain report
          new flip-flops on one chain give 1,236. The           The ECO traces and writes its own chain report
          ECO's checks would still read the 1.0 chain           and listing, which its checks read.
          report: 19,370 listed against 19,373 scan
          cells.
E4        The reference netlist "by unit, the way 1.0     M     The patched RTL is synthesized flat by the      the sign-off's equivalence against that netlist;
          was" names neither the registers nor the              same script and constraints; the ECO takes the  ``make equivalence-eco2`` on the routed netlist
          unchanged units as the flat 1.0 layout does.          new flip-flops' names from that run's register  against the patched RTL
                                                                list.
F1        The model check's bound on the minimum period   M     A fault puts the views of 1.0 in the place of   ``[[fault]]`` model_period_over in
          was replayed by no fault entry.                       those of 1.1 and 1.2.                           detpost_eco1.toml and detpost_eco2.toml
F2        The records gave the sign-off's points left on  L     The README and the integration notes give       README; doc/integration.rst
          random cycles, not what the project's own             both, each with its run.
          equivalence step proved on the same layout.
F3        The timing ECO script opened with a summary     L     The reason moved to the section it explains.    ``flow/eco_timing.tcl``
          paragraph.
========  ==============================================  ====  ==============================================  =================================================

Release 1.3
-----------

Release 1.3 is the 1.634 GHz grade, a new layout of the 1.2 function
closed at 612 ps. Its plan was read against the requirements and the
released records with the budgets worked again at 612 ps, and five cases
failed (S1 to S5; the numbers restart for this release). Two findings
(G1, G2) came from a reading of release 1.2.

========  ==============================================  ====  ==============================================  =================================================
id        failing case                                    sev   fix                                             covered by
========  ==============================================  ====  ==============================================  =================================================
S1        The timing views time every path into the       H     The enable comes from four flip-flops beside    ``make grade-view-period`` on the tree and
          root gate's enable as launched at about the           the gate through one OR; the one that loads     ``make check-model`` with the bound at 612 ps
          latest clock arrival in the block, against            the next value of the frame terms takes         on the grade's SS and FF views; the locked
          the gate's own clock at the port. At 612 ps           exactly the edges of the gating table; the      gating bench on the grade's RTL at every edge
          the 94 ps of logic behind ``u_rst_sync.q``            gate has its own copies of the request and      (``[[extra_bench]]`` of detpost_1634)
          give a view of about 658 ps.                          reset synchronizers.
S2        Shifted by 61 ps, decode products fall to       H     Operand copies for each half of the products    placed and routed timing by class in
          -45.9 ps, the merge loop to -40.9 ps, IoU to          and a copy of ``cur`` for the hazard bank;      ``runs/grade_1634.rst``; the locked main bench
          -45.5 ps; the in-place SLVT swap of 1.1 only          SLVT from synthesis and in every repair; the    on the grade's RTL and netlists; top-k goal
          reached 639.0 ps.                                     merge loop keeps four cycles.
S3        Memory reads have 285 ps fixed at 612 ps and    M     Memory clocks no later than the flip-flops'     memory clock report of the flow's tree stage;
          lose what a late memory clock takes: +51.9 ps         mean, each on two buffers of its own from an    memory read class in the grade's worst paths;
          at 673 ps is -9.1 ps at 612 ps.                       early branch.                                   memory hold at FF in the sign-off
S4        Port budgets scaled to the period relax the     M     Limits keep 270 and 340 ps; ``det_ready``       the sign-off's port budgets at 270 and 340 ps;
          stated 270 and 340 ps; even under 310 ps              loads two output slots' selects and flags       ``backpressure`` and the workload on the
          ``det_ready`` into the egress has -13.4 ps.           only, and ``egress_busy`` is a flip-flop of     grade's RTL and netlists
                                                                registered state.
S5        The 1.2 workload runs at the bench's default    L     The grade's design file gives core_clk          the sign-off's power and IR on the grade;
          673 ps, so power, idle power and IR would be          612 ps, so the bench and the workload run at    ``make idle-power`` with the grade's period
          those of 1.485 GHz.                                   ``+period_ns=0.612``.
G1        The README signed off 1.2 through its release   M     The make signoff of this release signs all      README; ``runs/release_1.3.rst``
          run, because the make signoff of 89b8dfb              four configurations from one clean checkout,
          failed the reset fault of detpost_eco2.               and the README takes its figures from it.
G2        The functional ECO spaced its repeaters from    L     No ECO in this release. The rule for the next   ``runs/eco2_any_class.rst``
          each connection's driver, not from the net's          ECO script is recorded; the released ECO
          nearest load, which put two of them beside            stays as it is.
          the column that gained a global-route edge.
========  ==============================================  ====  ==============================================  =================================================

Release 1.4
-----------

The review of the leakage recovery plan and one finding on the grade of 1.3.

========  ==============================================  ====  ==============================================  =================================================
id        failing case                                    sev   fix                                             covered by
========  ==============================================  ====  ==============================================  =================================================
L1        The 60% target sits near the most the swap can  H     A timing-only trial first, with its histogram   the trial and attempts in runs/leakage_1634.rst;
          give, since SLVT held most of the grade's             and leakage at SS and TT; further attempts      make leakage-report on both databases
          leakage and the merge loop can give back              differ in kind (RVT phase, scan flip-flops).
          little of what SLVT gave it.
L2        RVT was read nowhere in the flow. An RVT cell   H     The ECO, route check, equivalence step and the  make check-route-leakage; make equivalence-
          without Liberty has no arcs and passes any            finish read RVT; a batch stops on a cell        leakage; the sign-off's timing, frozen and DRC
          margin, and the GDS merge stops on it.                without Liberty or a short count of changed     checks
                                                                masters; the route check fails on a cell
                                                                without Liberty.
L3        A 10 ps margin on the flow's timer is no        M     Each end keeps the lesser of its slack and 15   signoff run on detpost_1634_eco1 (timing); the
          margin at sign-off, which read the grade 5 ps         ps on the flow's extraction, with scan enable   slack histogram before and after
          worse.                                                held off as at sign-off.
L4        Leakage summed over Liberty states overstates   M     The figure is the timer's leakage of the        make leakage-report; the sign-off's figure beside
          each cell, and the sign-off's figure counts           standard cells alone at SS and TT, by one       it in the README
          the memories.                                         script on both releases.
K1        A core_rst_n pulse shorter than a core period   M     doc/interface.rst and doc/integration.rst give  make reset-sync: 15 tests pass at the two-period
          can be resolved as asserted by the logic's            a minimum reset low time of two core periods;   minimum; short_pulse_logic_only fails and stays
          synchronizer and not by the root gate's copy,         a directed testbench makes each synchronizer    a listed miss, since the grade's RTL is locked
          so free-clock registers reset and gated ones          pair resolve one edge apart.                    for this release
          do not.
========  ==============================================  ====  ==============================================  =================================================
