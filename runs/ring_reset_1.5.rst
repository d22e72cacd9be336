Core reset during a configuration transfer (release 1.5)
========================================================

A core reset that began after the core had raised ``ack`` and before the
ring lowered ``req`` lost the transfer. The reset returned the staging copy
to its reset values and cleared ``ack``, but the ring had already
synchronized the ``ack`` and lowered ``req`` while the core was still in
reset. After the reset the synchronized ``req`` was low, so hold was never
copied again, and every later frame ran on the reset configuration while a
capture read the ring's values with ``busy`` and ``refused`` at 0. Releases
1.0 to 1.4 all behave so.

Fix
---

The core now remembers a pending transfer for the length of the reset. A
flip-flop ``keep`` on ``clk_free`` loads ``rst & (keep | req_sync)``, and
during a reset with ``keep`` or ``req_sync`` high the staging copy loads
hold on every edge instead of its reset values (``eco/ring_reset.patch``
on the 1.2 copy, ``eco/ring_reset_1634.patch`` on the grade's copy). A
reset with neither high gives the reset values, as before. At power-up
``keep`` is unknown, but the ring is reset first (``doc/integration.rst``,
*Resets*), so hold then holds the reset values and either branch gives
them.

The bench's new trials (``eco/ring_reset_bench.patch``, run in the
``+test=resets +reset_update`` run, since the sign-off allows twelve runs)
drive 48 core resets of 50 ns and 1 us whose fall at the pin lies 6 ns
before to 40 ns after the update's ring edge, in 2 ns steps, each followed
by a frame whose records depend on the configuration and a capture. A reset
that begins more than 5 ns before the third ring edge after the update,
on which ``req`` falls, must leave the ring's values; one that begins more
than 5 ns after it must leave the reset values.

============================  ================================  ========
copy                          trials that fail                  result
============================  ================================  ========
1.2, unchanged                resets from 8 to 24 ns, 18        FAIL
grade, unchanged              resets from 10 to 24 ns, 16       FAIL
1.2 with the fix              none                              PASS
grade with the fix            none                              PASS
============================  ================================  ========

Hand-made mutants of the fix: ``keep`` never set (``rst & req_sync``)
fails 18 trials, ``keep`` never cleared fails the trials from 36 to 40 ns.
``if (rst && !keep)``, which loads the reset values for the first edge of
a reset that finds ``req_sync`` high, survives. It differs only on that one
edge, and the next edge loads hold again. Resets of two and three core
periods at 0.25 ns steps (290 trials, two seeds, a copy of the bench that is
not committed) gave the same result on the fix and on the mutant, so we
found no reset of the allowed width at which it reaches the ports.

ECO
---

``flow/eco_ring_reset.tcl`` runs on the routed database of 1.2
(``make eco3-final``, flow variant ``eco3``) and of 1.4 (``make
grade-eco2-final``, ``grade1634_eco2``). It takes the new register's name
from the reference netlist of the patched RTL, puts ``keep`` beside the
request synchronizer on its clock leaf, and ends the nearest of the shortest
core chains with it. Each of the 430 staging bits takes the shared enable
and, in its own cells, one reset term of ``rst`` and ``req_sync`` alone:
``rst`` where the bit resets to 1, ``~rst`` or ``req_sync & ~rst`` where it
resets to 0. The script finds that term by its truth table, and moves the
bit's pin to a gate per group of at most 12 bits: an AND with ``idle``
(``~keep & ~req_sync``) for the first kind, an OR with ``rst & pending`` for
the second. Buffers carry the two new terms to the gates, and repeaters
every 60 um beyond 40 um. Every cell of the start stays locked, and only
the changed nets are routed again.

The first run took ``rst`` for ``keep`` and for ``rst & pending`` straight
from the reset synchronizer's flip-flop. Flat timing met, but the load and
a 35 um wire on that flip-flop slowed the enables of the sort, merge and
post clock gates by 19 to 26 ps, and the SS view of 1.5 gave core_clk a
minimum period of 681.7 ps, over 673 ps (``make check-model``). A leaf of
the reset tree instead kept the view at 662.7 ps on 1.2, but in the grade,
whose staging bits are RVT after the leakage ECO, the term came too late,
and setup fell to -75.8 ps at the staging copy. The final runs take ``rst``
through one buffer beside the flip-flop.

==============================  ==================  ==================
figure                          1.2 to 1.5          1.4 to 1.5 grade
==============================  ==================  ==================
reset term nets, gates          33, 57              39, 56
cells added                     109                 98
cells moved, removed            0, 0                0, 0
nets routed again               147                 142
setup, hold (route check)       +10.3, +8.7 ps      +13.8, +6.1 ps
staging copy slack at SS        142.2 to 57.2 ps    76.1 to 22.7 ps
router DRC                      0                   0
==============================  ==================  ==================

The added cells are ``keep`` (SDFHx1), one NAND2 and two AND2x4 for
``pending``, ``rst & pending`` and ``idle``, one BUFx2 on ``rst``, the
gates of the reset terms (10 AND2 and 47 OR2 on 1.2, 11 and 45 on the
grade) and BUFx4 buffers and repeaters (47 and 37). Setup and hold are
those of the start on both layouts. The new worst path into the staging
copy starts at ``keep``, with 57.2 ps at 673 ps and 22.7 ps at 612 ps,
where the grade's staging bits are RVT.

Own checks
----------

``make checks-1.5`` and ``make checks-1.5-grade`` on the build of
``7b1d159`` (22:10 and 22:14, every check passed):

==============================  ==================  ==================
check                           1.5 at 1.485 GHz    1.5 grade
==============================  ==================  ==================
route check                     0 failed            0 failed
reset, RTL and netlist          PASS                PASS
scan shift                      16 chains, 19,374   16 chains, 19,552
SLVT share                      0.19%               6.21%
idle of full load (TT)          1.1% (0.400 mW)     1.1% (0.435 mW)
SS / FF view, core_clk          662.7 / 462.4 ps    605.4 / 425.3 ps
clock report                    PASS                PASS
floorplan and scan targets      0 failed            0 failed
equivalence with the RTL        EQUIVALENT          EQUIVALENT
cell leakage SS, of 1.3         \-                  1.0438 mW, 37.9%
==============================  ==================  ==================

The views of 1.2 gave 662.7 and 462.2 ps on the same build, and those of
1.4 gave 600.4 and 425.2 ps in the make signoff of release 1.4
(``README.rst``). The grade's SS view is 5.0 ps slower and stays 6.6 ps
inside the period; we did not trace which path the view takes it from.

Sign-off
--------

``signoff run signoff/detpost_eco3.toml --record -j 12`` on the same
build, 22:10 to 23:04, ended ``SIGNOFF PASS detpost_eco3: 30 passed``. The
frozen check found ports, pins, outline, placement and clock tree as in
1.2, with ``keep`` the one new sink, and counted 109 cells added, none
moved or removed, and 155 nets routed again. Its bench ran the reset
trials in the ``+test=resets +reset_update`` run, 16 of 16 runs passed.

The first run of ``signoff/detpost_1634_eco2.toml --record`` on the same
build, 22:59 to 23:49, ended ``SIGNOFF FAIL``: 29 groups passed and
``equiv`` failed with 62 of 19,553 registers undecided, all in the
decoder's area products::

    ERROR equiv        5 of 6 items passed, 2296 s
            error registers: 62 of 19553 registers' next states are undecided: u_decode.u_area.part_0_17[10], ...

Its reference was the patched RTL synthesized afresh, which came out 664
cells larger than the grade's own synthesis and builds those products
another way; the layout keeps the grade's. The 1.2 copy's new synthesis
had kept its decoder, and ``detpost_eco3`` passed ``equiv`` against it.
The grade's reference is now the grade's own synthesized netlist with the
ECO's edits, made by the same script with ``NETLIST`` set (``make
grade-eco2-reference``; 47 gated reset terms, since that netlist has no
repair buffers). The sign-off then compares the layout with a netlist that
the same edits made, so the proof that the edits are right rests on ``make
equivalence-grade-eco2`` (the routed netlist against the patched RTL,
EQUIVALENT) and on the sign-off's ``rtl`` check, which passed in both runs.
``signoff --only equiv,size`` with the new reference passed in 115 s.

``signoff run signoff/detpost_1634_eco2.toml --record -j 14`` with that
reference, 23:56 to 00:46, ended ``SIGNOFF PASS detpost_1634_eco2: 30
passed``: setup +9.5 ps, hold +6.1 ps, 98 cells added, none moved or
removed, 152 nets routed again, leakage 1.98 mW, mutants 96.7% and 90%
with the survivors of 1.4 (1, 103 and 109, which ``make survivor-probe``
covers), and 369 of 61,498 points of the RTL check on random cycles.

In both runs the sign-off's ``gatesim`` ran the reset trials (the run
``test=resets,reset_update``) on the reference and on the final netlist,
from three random starts and from all ones, and they passed.

Not run: ``--release`` runs of either configuration, and a ``make signoff``
of all seven configurations in one piece.
