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

What is left, and why
---------------------

Global routing of P still leaves 34 gcells one track over the adjusted
capacity (23 after the repairs at global route), none over the full
capacity: 32 on M6, one each on M2 and M4. Detailed routing is clean. The
maps before and after are ``doc/images/detpost_congestion_before.png`` and
``doc/images/detpost_congestion.png``.

Where the rest lies
~~~~~~~~~~~~~~~~~~~

The route guides of P were read against the pins. Of the 34 edges of the
first route, 21 lie in the last gcell columns of record bank 1 before its
pin edge, 5 at the pin edge of record bank 0 near its north end, 3 at the
pin edge of run buffer B1 (the inner west one), 3 just behind bank 1's west
edge, one at the pin edge of record bank 2 and one in the band. The 23 left
after the repairs lie in the same places (11 at bank 1, 6 at B1).

Over a macro, M6 is the only horizontal layer, with 6 tracks a gcell row
after the 25% adjustment (8.9 tracks of 64 nm in a 0.57 um gcell). The
macros' own buses fill most of it:

* Bank 0's 256 read data pins sit 0.144 um apart in the lowest 36.7 um of
  its pin edge, and the record select stands east of bank 1, so 256 wires
  cross bank 1 in those 64 gcell rows: 4 of the 6 tracks of each row
  (66%). Bank 3's read data cross bank 2 in the same way, and the write data
  of banks 1 to 3 cross bank 0 and bank 1 in the next 36.7 um.
* A run buffer column uses 80 of its 128 bits (4 keys of 20 bits), with
  pins 0.288 um apart, so each of its read and write bands takes 2 tracks of
  a row. Three buffers' nets cross B1 to reach the merge channel: where the
  write bands of the two A buffers (upside down) and of B0 meet, 41.4 to
  47.0 um above the core's edge, they take all 6 tracks; in the A buffers'
  read bands (63.4 to 86.2 um) they take 4.

Of the 194 nets that crossed the east column of bank 1 between 103.7 and
124 um, 92 were bank 0's read data. Of the rest, 84 joined cells on both
sides of the bank, among them partial selects of the record fetch that the
placer had left west of bank 1 or under its corner and repair buffers legalized
behind the bank; 7 were scan chains that zigzagged across it, and 11 read
data of the other banks turning over it.

Runs after P
~~~~~~~~~~~~

Each fix that the reading above supports was tried from the floorplan to
global route, with P's settings and 4 threads (global placement gives the
same result at 4 and at 8 threads: the first draw below repeats P's 34 and
23 exactly). Overflow is the edges over the adjusted capacity after the
first global route and, in brackets, after the repairs at global route.

===  ==============================================================  ========  =============
run  change from P                                                   overflow  placed HPWL
===  ==============================================================  ========  =============
Q    the record select's 512 cells in an inclusive region over the   298       726,864 um
     record channel                                                  (250)
R    after global placement, the select's cells west of the record   32 (17)   691,291 um
     channel moved into it at their height
S    scan chains walked one macro column at a time, and scan enable  33 (28)   691,291 um
     leaves formed within a column
RS   R and S                                                         25 (11)   691,291 um
T    RS, each select cell beside what drives it (the first stage     32 (12)   691,291 um
     beside its read data pins)
U    T, the select's last stage at the channel's mouth               33 (30)   691,291 um
V    P and RS routed without slack weights                           31 (29),  \-
     (``-critical_nets_percentage 0``)                               19 (18)
W    soft blockages over every channel narrower than 20 um           230       738,539 um
                                                                     (189)
===  ==============================================================  ========  =============

Q shows why the select was not fenced: the placer keeps all other cells out
of a region's box, and the record channel lost its decoder logic. S cut the
scan chains' wire from 76.7 to 68.3 mm and the routed wire by 1%. W pushed
the merge and sorter logic out of the narrow channels beside their pins;
with RS it gave 331 (289), and on the second draw 361 (286).

The draws of the placer (``global_placement -random_seed``) move the result
more than any of these changes:

======================  ===================================================  ===========
configuration           overflow, seeds 1 to 5 (and 6 to 10 for P)           mean, 1-5
======================  ===================================================  ===========
P                       34 (23), 58 (25), 51 (30), 66 (37), 16 (7);           45 (24.4)
                        60 (35), 32 (25), 48 (41), 75 (55), 41 (27)
RS                      25 (11), 29 (26), 49 (28), 60 (43), 29 (13)           38 (24.2)
T                       32 (12), 33 (21), 50 (35), 49 (26), 41 (30)           41 (24.8)
======================  ===================================================  ===========

RS and T lower the first route's overflow on the same draws (a mean of 38
and 41 against 45), and leave the overflow after repair where it was. No run reached
zero; the best was P's fifth draw, with 7 edges after repair. None of these
changes was kept: the layout stays at P, whose sign-off run passed.

What is open
~~~~~~~~~~~~

Zero overflow was not reached. The edges left over lie where the macros' own
buses take two thirds or more of the only layer that crosses them, and the
placer's draw moves them between 7 and 55. Removing them needs room that the
frozen outline and the locked layers do not give: a record bank or run
buffer out of line with the rest (so that no bus crosses another macro),
a larger core, or a horizontal signal layer above M7, which the grid holds.
