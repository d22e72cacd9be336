detpost microarchitecture
=========================

This note fixes the units of ``detpost``, the clocks they run on and the
signals between them. Port behaviour and every format are in
``interface.rst``. Shared constants, the configuration field offsets and
the candidate format are in ``rtl/detpost_pkg.sv``.

Hierarchy
---------

=========  ===============  ==============  =================================================
instance   module           clock           contents
=========  ===============  ==============  =================================================
u_clkrst   detpost_clkrst   all             reset synchronizer, every clock gate
u_ring     detpost_ring     ring, core      chain, hold register, handshake, staging copy
u_ctrl     detpost_ctrl     core            frame phases, active configuration, gate enables
u_ingress  detpost_ingress  free, in, core  acceptance, input register, thresholds, compactor
u_records  record_store     core            4 x sram_256x256 (fakeram7_256x256)
u_sorter   detpost_sorter   sort            16-key bitonic sorter
u_merge    detpost_merge    merge           32-key bitonic merger, pass control, buffer muxes
u_buf_a    run_buffer       core            4 x sram_256x128 (fakeram_256x128)
u_buf_b    run_buffer       core            4 x sram_256x128
u_decode   detpost_decode   post            score, factors, corners, areas
u_nms      detpost_nms      post            IoU banks, kept rows, decisions
u_kept     kept_store       core            2 x sram_64x256 (fakeram7_64x256)
u_egress   detpost_egress   core            output FIFO, first flag
=========  ===============  ==============  =================================================

Inside each memory group the wrapper instances are ``g_bank[b].u_sram``
(record store), ``g_col[c].u_sram`` (run buffers) and ``g_half[h].u_sram``
(kept store), and each wrapper names its macro ``u_macro``. Every SRAM
clock pin is on ``clk_core``.

Clocks and resets
-----------------

=========  ========================  =====================================================
clock      source                    enable (each also opens while ``rst`` is high)
=========  ========================  =====================================================
clk_free   core_clk                  none; synchronizers, acceptance flops, gate enables
clk_in     leaf gate on core_clk     ``in_load``: a beat is being accepted
clk_core   root gate on core_clk     ``root_en`` from u_ctrl
clk_sort   unit gate on clk_core     ``sort_en``: phases INGRESS and SORT
clk_merge  unit gate on clk_core     ``merge_en``: phases MERGE and POST
clk_post   unit gate on clk_core     ``post_en``: phases POST and SUMMARY
clk_ring   ring gate on ring_clk     ``ring_en``: a command, ``ring_rst_n`` low, or a transfer
=========  ========================  =====================================================

``root_en`` is the OR of ``in_valid`` (a beat in the input register), a
phase other than IDLE, a non-empty egress FIFO, the synchronized ``req``,
``ack``, and ``npu_ready`` low. The last two keep the clock running until
the handshake has returned to idle and until ``npu_ready`` has risen
after a reset. Every gate is an ``ICGx1`` behind the ``clock_gate``
wrapper with ``scan_en`` on its test enable.

``rst`` is the synchronized core reset, active high, from two flip-flops
on ``clk_free`` behind the ``sync_2ff`` wrapper. Every core flip-flop
resets synchronously on it. The ring domain resets synchronously on
``ring_rst_n``.

Frame phases
------------

u_ctrl runs one frame at a time through IDLE, INGRESS, SORT, MERGE,
POST and SUMMARY.

* IDLE to INGRESS on ``frame_start`` from u_ingress. The active
  configuration loads from the staging copy on that edge.
* INGRESS to SORT on ``ingress_done`` (the last record row is written and
  the last keys are handed to the sorter).
* SORT to MERGE on ``sort_done``; u_ctrl pulses ``merge_start`` with
  ``n_keys`` and ``topk`` (K limited to 1,024). With no candidates
  (K = 0 or no survivors) u_ctrl goes from SORT straight to SUMMARY.
* MERGE to POST on ``merge_done``; u_ctrl pulses ``post_start`` with
  ``C = min(K, n_keys)``.
* POST to SUMMARY on ``nms_done``; u_ctrl offers the summary to u_egress.
* SUMMARY to IDLE when the summary is taken, with a one-cycle
  ``frame_done`` that raises ``npu_ready``.

Unit signals
------------

Ingress
~~~~~~~

u_ingress owns ``npu_ready``, the frame-open flag and the input register
flags on ``clk_free``, the 384 data flip-flops on ``clk_in``, and a second
register stage on ``clk_core`` ahead of the comparators, so beat 0 is
compared after the active configuration has loaded.

* ``in_load`` (to u_clkrst): ``npu_valid & npu_ready & (npu_sof | open)``.
* ``in_valid`` (to u_ctrl): the input register holds a beat.
* ``frame_start`` (to u_ctrl): one cycle, the input register holds the
  frame's first beat.
* ``frame_done`` (from u_ctrl): one cycle; ``npu_ready`` rises on it.
* ``rs_we``, ``rs_bank[1:0]``, ``rs_row[7:0]``, ``rs_wdata[255:0]`` (to
  u_records): one row of four records, slot *s* at ``[64s+63:64s]``.
* ``key_count[2:0]``, ``key_data[79:0]`` (to u_sorter): 0 to 4 keys a
  cycle, packed from key 0 at ``[19:0]``, in survivor order.
* ``ingress_done`` (to u_ctrl) with ``survivors[12:0]``,
  ``dropped[19:0]`` and ``flags[3:0]`` (short, long, sof, overflow),
  held until the next frame start.

Sorter
~~~~~~

u_sorter gathers keys into groups of 16 in survivor order and sorts each
group descending by ``{valid, key}`` in ten pipelined compare-exchange
stages. Group *g* is written to run buffer A row *g*, key 0 (largest) at
``[19:0]``. On ``ingress_done`` a partial group is sorted with its
invalid lanes last, and ``sort_done`` pulses after the last row is
written. Ports: ``key_count``, ``key_data``, ``ingress_done``,
``sw_en``, ``sw_row[7:0]``, ``sw_keys[319:0]``, ``sort_done``.

Merge
~~~~~

u_merge drives both run buffers. While idle it routes the sorter's
writes to A and the decoder's reads to the result buffer. A pass merges
the runs of one buffer pairwise into the other. In pass *p* (from 1) run
*j* holds the keys of original groups ``j 2^(p-1)`` and on, its length is
``min(K, keys in its range)`` and it starts at row ``j 2^(p-1)``. Merging
runs ``2j`` and ``2j+1`` of pass *p* gives run *j* of pass *p+1*, written
from the first run's start row. The next block of a pair is read from the
run whose last fetched key is larger (a run not yet read counts as
largest), so the choice uses only keys already read and stays outside the
feedback loop. Four run pairs are interleaved round
robin through one 32-key merger whose feedback loop takes four cycles. A
pair's first block goes straight into its feedback register, and its
last feedback is written out in the slot of the next pair's first block,
so a pass costs one cycle per row read. Passes stop when one run
remains; ``merge_done`` then gives ``result_buf`` (0 for A) with the run
at row 0.

Ports: ``merge_start``, ``n_keys[12:0]``, ``topk[10:0]``,
``merge_done``, ``result_buf``; sorter write port; decoder read port
``kr_en``, ``kr_row[7:0]``, ``kr_keys[319:0]`` (data one cycle after
``kr_en``); buffer ports ``a_ce``, ``a_we``, ``a_addr[7:0]``,
``a_wdata[319:0]``, ``a_rdata[319:0]`` and the same for B.

Run buffer
~~~~~~~~~~

``run_buffer`` holds 256 rows of 16 keys. Macro *c* holds keys 4c to
4c+3 in bits ``[79:0]``; bits ``[127:80]`` are written as zero. Ports
``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[319:0]``,
``rdata[319:0]`` (one cycle after a read).

Decode
~~~~~~

u_decode starts on ``post_start`` with ``C``. It derives ``c`` from
``iou_thr`` by a serial divider before the first candidate, reads the
result run in order (a key row every 16 candidates) and one record a
cycle, and produces one ``cand_t`` a cycle. Ports: ``post_start``,
``cand_count[10:0]``, the active configuration, ``kr_*``, ``rr_en``,
``rr_bank[1:0]``, ``rr_row[7:0]``, ``rr_data[255:0]`` (one cycle after
``rr_en``), ``cand_valid``, ``cand_ready``, ``cand``, ``cand_end`` (one
cycle, after the last candidate is taken or at once when C is 0) and
``nms_stop`` (from u_nms: issue nothing more).

NMS
~~~

u_nms takes candidates by valid/ready, compares each with the kept boxes
in its main bank of four IoU units (one kept-store row a cycle, the two
newest rows in flip-flops) and with the undecided older candidates in a
hazard bank, and decides at most ten cycles after issue. A row passes
through read, compare, partial products and sum, so the decision comes
L = 5 cycles after the candidate's last row is read, and the hazard bank
needs L - 1 = 4 units. A one-row candidate is decided 5 cycles after
issue. A 7-entry record queue takes every candidate as it issues and
drops suppressed ones at its head, so the pipeline never stalls on
``rec_ready`` mid-decision. Kept
boxes are written to u_kept as ``{sarea, class, box}`` in 128-bit slots,
box *b* in row ``b >> 2``, slot ``b & 3``.

Each IoU unit registers ``match_q`` at the end of its compare stage: the
pair is valid, the widths and heights overlap, and the classes are equal
or the frame's ``nms_any_class`` is 1. u_nms takes ``any_class`` from the
active copy in u_ctrl and gives it to all eight units, main and hazard
bank alike, so a candidate in flight is tested against the undecided
boxes in the tail under the same rule. The field only widens the class
term, which is off the width and height subtraction that sets the stage's
delay. Ports: ``post_start``,
candidate port, ``cand_end``, ``nms_stop``, kept store port ``ks_ce``,
``ks_we``, ``ks_addr[5:0]``, ``ks_wdata[511:0]``, ``ks_rdata[511:0]``,
record port ``rec_valid``, ``rec_ready``, ``rec_data[127:0]``, and
``nms_done`` with ``detections[8:0]``, and ``any_class``.

Egress
~~~~~~

u_egress is a four-entry FIFO ahead of the output registers. It takes
NMS records ahead of the summary, sets ``first`` in the first record
after each ``frame_start``, and reports ``egress_busy`` while it holds a
record. Ports: ``frame_start``, ``rec_*``, ``sum_valid``,
``sum_ready``, ``sum_data[127:0]``, ``det_*``, ``egress_busy``.

Ring
~~~~

u_ring holds the chain, the hold register, ``req`` and ``refused`` on
``clk_ring``, the synchronizer of ``ack`` on ``ring_clk``, the
synchronizer of ``req`` on ``clk_free``, and ``ack`` and the staging
copy on ``clk_core``. The core copies hold to staging when it sees the
synchronized ``req`` high with ``ack`` low and raises ``ack``; it lowers
``ack`` when the synchronized ``req`` is low. The ring lowers ``req`` when
its synchronized ``ack`` is high.

A core reset returns the staging copy to its reset values only when no
transfer is pending. The flip-flop ``keep`` on ``clk_free`` loads
``rst & (keep | req_sync)``, so it is high from the first edge of a core
reset that finds ``req_sync`` high to the end of that reset. While ``rst``
is high with ``keep`` or ``req_sync`` high, the staging copy takes hold on
every edge, because the ring can see the ``ack`` that the reset clears and
lower ``req`` before the reset ends. With both low it takes its reset
values. Hold then changes only by a ring reset, which gives the reset
values here too, or by a new update, whose transfer completes after the
reset. Outputs to u_ctrl: ``stage_cfg``,
``stage_any_class``, ``req_sync``, ``ack``; to u_clkrst: ``ring_en``.

``nms_any_class`` (chain bit 431) has three flip-flops of its own beside
the 429-bit configuration, each loaded under the enable and reset of the
copy that it belongs to and on the same gated clock:

================  ========  =========  ==============================================
register          unit      clock      loads
================  ========  =========  ==============================================
hold_any_class    u_ring    clk_ring   ``chain[431]`` on an update that is taken
stage_any_class   u_ring    clk_core   ``hold_any_class`` when the core copies hold
active_any_class  u_ctrl    clk_core   ``stage_any_class`` at ``frame_start``
================  ========  =========  ==============================================

A capture loads ``hold_any_class`` into ``chain[431]``. The crossing from
``hold_any_class`` to ``stage_any_class`` is qualified like the rest of
the hold register and has the same one-period bound.

Speed grade 1.634 GHz
---------------------

The grade ``detpost_1634`` has the function of release 1.2 and changes the
RTL in three places, each for a path that does not fit 612 ps
(``doc/plan.rst``, Speed grade at 1.634 GHz). The patch is
``grade_1634/rtl.patch``; no cycle changes at any port.

Root gate enable
~~~~~~~~~~~~~~~~

The root gate's enable is the OR of four flip-flops on ``clk_free`` beside
the gate, with nothing else between them and the gate:

================  ==========  =========  ====================================================
register          unit        clock      value after an edge
================  ==========  =========  ====================================================
root_enable       u_clkrst    clk_free   ``in_valid | core_busy | ack | ~npu_ready`` after
                                         the edge
egress_busy       u_egress    clk_core   a record in the FIFO or a slot after the edge
req_gate          u_ring      clk_free   second stage of ``u_req_sync_gate``, equal to
                                         ``req_sync``
rst_gates         u_clkrst    clk_free   inverted second stage of ``u_rst_sync_gates``,
                                         equal to ``rst``
================  ==========  =========  ====================================================

``root_enable`` loads the next values of its terms. ``in_valid`` and
``npu_ready`` are on ``clk_free`` and take their D inputs. ``core_busy``
and ``ack`` are on ``clk_core`` behind the root gate itself, so each takes
its D input only when the gate passes the edge (``root_pass``) and keeps
its value otherwise. The enable during a cycle is therefore exactly the
``root_en | rst`` of release 1.2 for that cycle, and the gate passes the
same edges.

The request and the reset each have a second two-flop synchronizer whose
last stage serves the gate alone, since ``req_sync`` also loads the
staging copy's enables and ``rst`` drives every synchronous reset. Both
chains of a pair sample the same input at the same edges, so in the
testbench they are equal at every cycle. In silicon a transition that
falls inside a flip-flop's window can be resolved one edge apart by the
two chains. Around a ring request the gate then opens or closes one edge
early or late, which the handshake tolerates, since ``req`` stays high
until ``ack`` returns. Around a reset the same holds only for a
``core_rst_n`` low time of at least two core periods (doc/interface.rst,
Core reset), since only then do both chains share an edge in reset. A
shorter pulse seen by the logic's chain alone resets the ``clk_free``
registers and leaves the gated ones as they were, which
``make reset-sync`` shows in its ``short_pulse_logic_only`` test. The unit gates (input, sort,
merge, post) take ``rst_gates`` in place of ``rst`` as well. ``scan_en``
stays out of ``root_pass``; it reaches only scan flip-flops and clock
gates, and the block is reset after a shift.

Detection output
~~~~~~~~~~~~~~~~

u_egress is a three-entry FIFO ahead of two output slots that alternate.
The slot that ``fill_slot`` names takes the FIFO head whenever it is
empty, from registered state alone. ``det_valid`` and ``det_last`` are the
flags of the slot that ``port_select`` names, and ``det_data`` is its
record, through one AND-OR after the flip-flops. ``det_ready`` loads only
``port_select``, eight copies of it for the eight 16-bit groups of
``det_data``, the slots' flags and ``egress_busy``: 23 flip-flops in the
routed netlist, against 134 in release 1.2. A record taken at an edge clears its slot and moves the port to
the other slot at that edge. Four records wait behind the port, as with
the four-entry FIFO and output register of release 1.2, so NMS sees
back-pressure on the same cycles.

``egress_busy`` loads whether a record is left after the edge. Both cases
(the record on the port taken or held) come from registered state, and
``det_ready`` picks one just ahead of the flip-flop.

Datapath copies
~~~~~~~~~~~~~~~

Each copy loads exactly what its original loads and drives part of the
original's readers, so that no operand net carries the whole array.

=======================================  ==========================================
register                                 drives
=======================================  ==========================================
u_decode.anchor_w_9_low, _high           one half of the x half-size product each
u_decode.anchor_h_9_low, _high           one half of the y half-size product each
u_decode.u_area.width_14_low, _high      one half of the area product each
u_decode.u_divider.quotient_high         the upper half of the scaled area
                                         (``quotient`` keeps the lower half)
u_nms.cur_hazard                         the four hazard units (``cur`` keeps the
                                         main bank's select and the tail)
=======================================  ==========================================

The grade adds 178 registers to the 19,373 of release 1.2.
