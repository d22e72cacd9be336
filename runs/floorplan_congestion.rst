Floorplan for routing: merge channel and facing rows
====================================================

Global routing of the signed-off layout of 20:35 left 3,519 gcell edges
over the adjusted capacity (2,675 after the repairs at global route), 2,980
of them on M6. Detailed routing was clean, but the hot spots left no room for
an ECO. The congestion map put them over the westmost run-buffer pair and at
the mouth between the record-store row and the run-buffer row.

Cause
-----

Over a macro, M6 is the only horizontal routing layer, since the macros
block M1 to M4 and M5 and M7 run vertically. We read the placed DEF against
the map:

* The merge registers were placed at x = 95 to 181 um (10th to 90th
  percentile), all west of the run buffers, which started at 186 um. The
  eastern pairs were reached over the westmost pair. For the east column
  of B buffers, 170 of 219 nets had their other pins west of the macro.
* The run buffers' read data pins fill the lowest quarter of the pin edge
  (``rd_out`` at 0 to 38 um of 84), so that crossing piled up at the
  bottom of the westmost pair (the tightest gcell was at 216.6, 2.3 um).
* In the record store, bank 3's pins faced east while all 523 of its nets
  went more than 40 um west, to the decoder below banks 1 and 2. Bank 0
  faced west with 268 of its nets going far east.

Fix
---

Each row now faces the one channel in which its logic sits.

* The run buffers stand in two groups of four around a 70 um merge
  channel, every one facing it with its pins across a channel of its own
  (MY or R180 in the west group, R0 or MX in the east). No net crosses its
  own macro, and none crosses more than three run buffers.
* The A buffers stand upside down, which moves their read data to the top
  of the pin edge, next to the band. The mirrored macros are raised by
  0.024 um so that their pins stay on the M4 tracks.
* The four record banks face the 30 um channel between banks 1 and 2
  (MY west of it, R0 east of it), and the merge channel lies below that
  channel, so the decoder and the merge network share one open column
  from the south edge to the north edge.
* ``core_clk`` and the root gate stand in the middle of the merge
  channel, at the core's centre as before.

The floorplan check (``make check-floorplan``) holds the new rules: each
macro's pins face its row's widest gap, the merge channel is at least
70 um wide and lies below the record channel's centre, and a mirrored macro
has its pins on the M4 tracks. On the old placed DEF it fails with 8 lines
(six macros facing the wrong way, a merge channel of 15.32 um and its
position), and on the new one with the first A buffer lowered by 0.024 um it
fails with ``u_buf_a.g_col\[0\].u_sram.u_macro, mirrored in y, has its pins
on the M4 tracks (2.160 um)``.

Runs
----

Each run is the whole flow from the floorplan (``make route``) with
8 threads. Overflow is counted in the first global route's congestion report
and, in brackets, after the repairs at global route. Setup and hold are those
of ``make check-route`` at SS and FF after the hold ECO.

===  ====================================================  ==============  =============
run  floorplan                                             overflow        setup / hold
===  ====================================================  ==============  =============
0    signed-off layout of 20:35                            3,519 (2,675)   +10.5 / +8.7
A    run buffers split around a 60 um merge channel        501             +12.6 / +8.8
B    A, record banks facing the record channel             356
C    B, every run buffer facing the merge channel          626
D    C, record banks in two facing pairs                   496
E    C, merge channel below the record channel             46              +9.6 / +4.3
F    E, 5 um more channel east of bank 0                   142
G    E, merge channel 70 um                                30
H    G, A buffers upside down                              22 (17)         +10.0 / +0.6
I    G, all but the inner buffers upside down              230
J    H, banks 0 and 3 upside down                          157
K    H, record channel 36 um                               52 (34)
L    H, 5 um more channel east of bank 0                   62 (40)
M    H, placement density 0.60                             64 (60)
N    H, banks 1 and 2 upside down                          204 (133)
O    H, row halo of 1.62 um beside the macros              109 (77)
P    H, ``core_clk`` in the middle of the merge channel    34 (23)         +10.3 / +8.7
===  ====================================================  ==============  =============

From A to H the clock pin stood in the channel east of the second run
buffer, which the new row moved to x = 101 um. Setup then came out of
detailed routing at -32.3 ps (the egress busy flag and the decoder's
partial products), and the ECO moved 1,393 logic cells to SLVT to close it.
With the pin back at the core's centre (P) it came out at +3.8 ps, and the
ECO moved 126.

C made the band over the west group worse before E moved the channel under
the record channel. Upside-down record banks (J, N) moved the read data
crossing to the top of the row, against the core edge, where it cannot turn
into the band. Wider channels (F, K, L) and a lower density (M) gave worse
placements, not better ones.

P is kept. In H, hold was +0.6 ps at two scan inputs next to their source
flops (``u_merge.merge_done`` and ``u_merge.key_count[4]``), which the ECO
left alone because hold was met. The ECO now buffers every end short of its
5 ps margin, which gave +8.2 ps there. A plain ``repair_timing -hold`` at
that margin inserted 958 buffers without moving either end and was not
kept.

What is open
------------

Global routing of P still leaves 34 gcells one track over the adjusted
capacity (23 after the repairs at global route), none over the full
capacity: 32 on M6, one each on M2 and M4. Most are at the east edge of
record bank 1 (the tightest area is 164.2 to 166.4 um by 101.5 to
103.7 um, at 104% of what detailed routing can fill), where the record
write data from ingress and bank 0's read data cross bank 1 towards the
record channel, and in the band's first row above the run buffers. Zero
overflow was not reached. Detailed routing is clean. The maps
before and after are ``doc/images/detpost_congestion_before.png`` and
``doc/images/detpost_congestion.png``.
