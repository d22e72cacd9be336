Release 1.3
===========

Release 1.3 of ``detpost`` adds the 1.634 GHz speed grade,
``detpost_1634``: the function of release 1.2 closed at 612 ps in a new
layout with the outline, pins, pin order, memories and LEF of release 1.2
(``grade_1634.rst``). Its build is commit ``0e67b67``. The commits after it
up to the release commit change documents, run records and the sign-off
record only, so the build is the same. Releases 1.0, 1.1 and 1.2 are
unchanged: their RTL, constraints, patches and scripts keep their content,
and make still rebuilds and signs off all three.

Sign-off from a clean checkout
------------------------------

The checkout was a fresh clone of ``0e67b67`` beside the specification's
lock, with an empty ``build/``. ``make signoff SIGNOFF_ARGS=--record``
rebuilt the four layouts with their views, ran the route check of each,
the project's own checks and the floorplan check on each (side by side)
and the equivalence steps of 1.2 and the grade, and then ran ``signoff
run`` on the four configurations one after another, on 14 cores each. It
started at 02:39 and built every layout, and the disk filled during the
own checks, where four idle-power simulations each write a 1.9 GB
waveform, with earlier builds on the disk. With those removed, ``make
signoff`` ran again in the same clone at 02:54, found every stage up to
date by its content stamps, ran the checks and the four sign-offs, and
exited with 0 at 04:25. The last lines of each sign-off::

   PASS  faults       5 of 5 items passed, 225 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS detpost: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  frozen       7 of 7 items passed, 288 s
   PASS  faults       6 of 6 items passed, 220 s
   SIGNOFF PASS detpost_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

   PASS  frozen       7 of 7 items passed, 261 s
   PASS  faults       6 of 6 items passed, 216 s
   SIGNOFF PASS detpost_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

   PASS  frozen       4 of 4 items passed, 268 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 226 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS detpost_1634: 30 passed; not applicable: antenna, rebuilt, levels, record

Two earlier attempts ran the sign-off runs in two pairs side by side. In
both the kernel killed the run of detpost for lack of memory, beside CI in
the first (from a clean clone of ``9ff6c7d``) and beside detpost_eco2 alone
in the second (``1ca0415``); the make now runs them one after another. The
figures of detpost, detpost_eco1 and detpost_eco2 came out as recorded in
``runs/signoff.csv`` before, and those of detpost_1634 were written and
committed (``83a85c0``).

Own checks of the same run:

==================  ======================  ======================  ======================  ======================
check               release 1.0 layout      release 1.1 layout      release 1.2 layout      grade layout
==================  ======================  ======================  ======================  ======================
route check         0 failed (+10.3 /       0 failed (+10.3 /       0 failed (+10.3 /       0 failed (+14.3 /
                    +8.7 ps, DRC 0)         +8.7 ps, DRC 0)         +8.7 ps, DRC 0)         +5.1 ps, DRC 0)
reset               ``PASS rtl``            ``PASS netlist``        ``PASS rtl``, ``PASS    ``PASS rtl``, ``PASS
                                                                    netlist``               netlist``
SLVT share          ``PASS 0.18%``          ``PASS 0.19%``          ``PASS 0.19%``          ``PASS 24.08%``
scan shift          16 chains, 19,370       16 chains, 19,370       16 chains, 19,373       16 chains, 19,551
idle power          ``PASS 1.1%``           ``PASS 1.1%``           ``PASS 1.1%``           ``PASS 1.9%`` (612 ps)
clock report        ``PASS`` both corners   ``PASS`` both corners   ``PASS`` both corners   ``PASS`` both corners
timing views        ``PASS`` (SS 693.8)     ``PASS`` 662.7, bound   ``PASS`` 662.7, bound   ``PASS`` 595.3, bound
                                                                                            at 612 ps (FF 408.8)
floorplan targets   0 failed                0 failed                0 failed                0 failed
equivalence         \-                      \-                      ``EQUIVALENT``, exit 0  ``EQUIVALENT``, exit 0
==================  ======================  ======================  ======================  ======================

Release run
-----------

``signoff run signoff/detpost_1634.toml --release -j 14 --out
build/signoff/release_1634`` ran on the same build, with the checkout at
``83a85c0`` (the record committed), from 04:26 to 04:50 (24 minutes),
alone on the machine. At a release the gating testbench does not count,
and the idle-power fault is replayed as well. Its last lines::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 448 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS detpost_1634: 31 passed; not applicable: antenna, rebuilt, levels

The main bench alone caught 96.7% of the 30 mutants and 90% of the 20 in
control logic (release bars 85% and 70%); the survivors are a bit of the
sorter's fill count, the divider's step compare and a record bank's write
enable. The divider's mutant acts on the copy of the quotient that the
grade added, not on logic that the grade leaves unchanged as this record
first said; ``mutants.rst`` shows all three unseen at the ports. Coverage was 99.6% of
lines and 99.4% of branches, and the RTL check left 231 of 61,495 compare
points to 20,000 random cycles, where ``make equivalence-grade`` proved the
routed netlist equal to the grade's RTL.

The lock check passed (3 of 3): the locked limits of the grade and the
locked bench and model patches of 1.2 are as the specification has them.
Releases 1.0, 1.1 and 1.2 signed off again in the same make, with their
recorded figures.

What went unchecked is listed in ``grade_1634.rst``, and the open points in
the README.

