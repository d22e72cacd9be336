Release 1.2
===========

Release 1.2 of ``detpost`` is commit ``89b8dfb`` ("Release 1.2 bench
patch: ..."), with the fault script of ``b49022d``: the routed layout of
release 1.1 after the functional ECO of ``eco2_any_class.rst``, which adds
the ring field ``nms_any_class``. The RTL, constraints, model and bench of
1.0 and 1.1 are unchanged in the checkout, and 1.2's changes to them are
the patches in ``eco/``. The commits after ``89b8dfb`` up to the release
commit change documents, run records, the sign-off record and that fault
script only, so the build is the same.

Sign-off from a clean checkout
------------------------------

The checkout was a fresh clone of ``89b8dfb`` beside the specification's
lock, with an empty ``build/``. ``make signoff SIGNOFF_ARGS=--record``
rebuilt synthesis, the layout flow of 1.0 with its hold ECO, the timing
ECO of 1.1, the patched copy and reference netlist of 1.2, the functional
ECO, the final GDS and the views of each layout, the route check of each,
the project's own checks and the floorplan check on each and the
equivalence of the 1.2 routed netlist with its RTL, and then ran ``signoff
run`` on the three configurations. It ran from 15:11 to 17:46 and exited
with 2. The last lines of each sign-off::

   PASS  faults       5 of 5 items passed, 311 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS detpost: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  faults       6 of 6 items passed, 336 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS detpost_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

   PASS  frozen       7 of 7 items passed, 590 s
   PASS  goals        11 of 11 items passed, 0 s
   FAIL  faults       5 of 6 items passed, 346 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL detpost_eco2 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The failed item was the replay of the reset fault on 1.2: its script
ignored the file that the entry named and damaged the checkout's RTL,
while the check ran on the patched copy (``eco2_any_class.rst``). Fixed in
``b49022d``, it fails the check of the copy as it should. The runs wrote
their figures into ``runs/signoff.csv`` (``--record``); those of detpost
and detpost_eco1 came out as before, and those of detpost_eco2 were
committed. The fault replay of the model check's period bound (``F1``)
passed in the run of 1.1 and in both runs of 1.2.

Own checks of the same run:

==================  ===========================  ===========================  ===========================
check               release 1.0 layout           release 1.1 layout           release 1.2 layout
==================  ===========================  ===========================  ===========================
route check         0 failed (setup +10.3,       0 failed (setup +10.3,       0 failed (setup +10.3,
                    hold +8.7 ps, DRC 0)         hold +8.7 ps, DRC 0)         hold +8.7 ps, DRC 0)
reset               ``PASS rtl, seeds 1 2``      ``PASS netlist, seeds 1 2``  ``PASS rtl`` (patched) and
                                                                              ``PASS netlist``
SLVT share          ``PASS 0.18%``               ``PASS 0.19%``               ``PASS 0.19%``
scan shift          ``PASS 16 chains, 19370``    ``PASS 16 chains, 19370``    ``PASS 16 chains, 19373``
idle power          ``PASS 1.1% of full load``   ``PASS 1.1% of full load``   ``PASS 1.1% of full load``
clock report        ``PASS`` slow and fast       ``PASS`` slow and fast       ``PASS`` slow and fast
timing views        ``PASS`` ss and ff           ``PASS`` ss and ff, with     ``PASS`` ss and ff, with
                    (SS 693.8 ps, over)          the bound (662.7 ps)         the bound (662.7 ps)
floorplan targets   0 failed (placed layout)     0 failed (routed layout)     0 failed (routed layout,
                                                                              the ECO's chain report)
equivalence         \-                           \-                           ``EQUIVALENT (exit 0)``
==================  ===========================  ===========================  ===========================

Release run
-----------

``signoff run signoff/detpost_eco2.toml --release --out
build/signoff/release`` ran on the same build, with the checkout at
``21e73c8`` (the fault script fixed and the record committed), from 17:47
to 18:26 (39 minutes), alone on the machine. At a release the gating
testbench does not count, and the idle-power fault is replayed as well.
Its last lines::

   PASS  frozen       7 of 7 items passed, 506 s
   PASS  rtl          7 of 7 items passed, 1592 s
   PASS  drc          3 of 3 items passed, 1600 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       7 of 7 items passed, 629 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS detpost_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Every check of 1.2 ran again in it: function (design, bench on the
patched bench with its 12 runs, gate simulation, coverage, mutants), logic
(equivalence with the reference netlist, the RTL check, structure,
crossings, frozen), timing, layout, decks and project. The faults replayed
all seven own-check faults on the ECO's files, the reset fault and the
period bound among them. The main testbench alone caught 28 of 30 mutants
over all modules (93.3%, bar 85%) and 19 of 20 in control logic (95%, bar
70%); the survivors are ``FILL_BITS`` in the sorter, ``write_ptr[0]`` in
the egress and ``~rs_we`` in the record store, all in logic that 1.2 does
not change and answered in ``mutants.rst``. Coverage was 99.6% of lines and
99.4% of branches. The record check held all 23 figures of
``runs/signoff.csv`` for ``detpost_eco2``. The RTL check left 231 of 60,961
compare points on random cycles (369 in the make signoff's run), and the
equivalence with the reference netlist proved every point. The frozen
check found ports, pins, pin order, outline, placement and clock tree as in
1.1 but for the three new sinks, with 36 cells added and none removed,
moved or resized.

Views
-----

``make views`` in the same run wrote the hand-off from the database of 1.2
into ``build/views``, and ``make views-1.1`` and ``make views-1.0`` those
of the earlier releases into ``build/views_1.1`` and ``build/views_1.0``.
None of them is committed. The LEF is the same file as that of 1.0 and 1.1;
``doc/integration.rst`` gives what changed in the register map, the scan
chains and the timing views.

CI
--

``.ci/run`` in a fresh clone of ``89b8dfb`` with an empty ``HOME`` passed
in 1,287 s (21.5 minutes, no make target failed), beside the first 20
minutes of the make signoff above. It now also builds the patched copy and
the reference netlist, runs the functional ECO with its route check, the
equivalence of its routed netlist with the patched RTL, its SLVT and
floorplan checks, and design, bench and mutants by the sign-off command
on ``signoff/detpost_eco2.toml``. The run took 498 s longer than that of
``bd9075d`` (789 s), which ran alone.

What is open
------------

The release carries the open points that the README lists: 25 gcell
edges over the adjusted capacity in a global route of the finished
database (24 for 1.1 the same way, 34 in the flow's stage of 1.0), none
over the full capacity; equivalence by random cycles for 369 of 60,961
compare points in the sign-off's RTL check (the project's own step and the
sign-off's check against the reference netlist prove all); DRC on 152 of
760 windows; LVS on metal only; and the typical-only memory views.
``make signoff`` gave ``SIGNOFF PASS`` on 1.0 and 1.1 and failed 1.2 on
the fault script above; 1.2 is signed off by its release run, and no
second make signoff was run after the fix.
