Release 1.1
===========

Release 1.1 of ``detpost`` is commit ``8690a1b`` ("The ECO stage takes its
constraints from global routing"): the routed layout of release 1.0 after
the timing ECO of ``eco1_timing.rst``, with the RTL frozen at ``c9664ac``
and the constraints and the 1.0 flow unchanged. The commits after it up to
the release commit change documents and run records only (``README.rst``,
``doc/`` and ``runs/``), so the build is the same.

Sign-off from a clean checkout
------------------------------

The checkout was a fresh clone of ``8690a1b`` beside the specification's
lock, with an empty ``build/``. ``make signoff SIGNOFF_ARGS=--record``
rebuilt synthesis, the layout flow of 1.0 with its hold ECO, its final GDS,
the timing ECO and its final GDS, the views of both layouts, the route
check of each, the project's own checks and the floorplan check on each,
and then ran ``signoff run`` on ``signoff/detpost.toml`` and on
``signoff/detpost_eco1.toml``. It ran from 08:22 to 10:03 and exited
with 0. The last lines of each sign-off::

   PASS  drc          3 of 3 items passed, 1380 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 321 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS detpost: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  frozen       7 of 7 items passed, 485 s
   PASS  drc          3 of 3 items passed, 1384 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 352 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS detpost_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Both runs wrote their figures into ``runs/signoff.csv`` (``--record``), so
their record checks compared nothing; the release run below compared the
ECO's figures with that file.

Own checks of the same run:

==================  ==========================================  ==========================================
check               release 1.0 layout                          release 1.1 layout
==================  ==========================================  ==========================================
route check         0 failed (setup +10.3, hold +8.7 ps,        0 failed (setup +10.3, hold +8.7 ps,
                    router DRC 0)                               router DRC 0)
reset               ``PASS rtl, seeds 1 2``                     ``PASS netlist, seeds 1 2``
SLVT share          ``PASS SLVT share 0.18%``                   ``PASS SLVT share 0.19%``
scan shift          ``PASS 16 chains, 19370 flops in order``    ``PASS 16 chains, 19370 flops in order``
idle power          ``PASS idle is 1.1% of full load``          ``PASS idle is 1.1% of full load``
clock report        ``PASS corner slow``, ``PASS corner fast``  ``PASS corner slow``, ``PASS corner fast``
timing views        ``PASS corner ss``, ``PASS corner ff``      ``PASS corner ss``, ``PASS corner ff``
                    (core_clk at SS 693.8 ps, over the period)  (core_clk at SS 662.7 ps)
floorplan targets   0 failed (placed layout)                    0 failed (routed layout)
==================  ==========================================  ==========================================

The reset check of 1.1 simulated the ECO's routed netlist, where that of
1.0 simulates the RTL. Each own check's script is replayed on a damaged
copy of its input by both configurations' faults, and failed there as it
should (5 of 5 in each run).

Release run
-----------

``signoff run signoff/detpost_eco1.toml --release --out
build/signoff/release`` ran on the same build from 10:03 to 10:39 (36
minutes), alone on the machine but for the checks of the period bound of
``model_check.rst``. At a release the gating testbench does not count, and
the idle-power fault is replayed as well. Its last lines::

   PASS  frozen       7 of 7 items passed, 496 s
   PASS  drc          3 of 3 items passed, 1393 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 556 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS detpost_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The main testbench alone caught 27 of 30 mutants over all modules (90%,
bar 85%) and 19 of 20 in control logic (95%, bar 70%), the same survivors
as at release 1.0 (``mutants.rst``). Coverage was 99.7% of lines and 99.4%
of branches. The record check held all 23 figures of ``runs/signoff.csv``
for ``detpost_eco1``, and the frozen check found the layout of 1.0 kept in
every respect it names (17 cells resized in flavour, none added, removed or
moved, 11 nets rerouted). The equivalence with the RTL rested on random
cycles for 232 of 60,952 compare points.

Views
-----

``make views`` in the same run wrote the hand-off from the ECO's database
into ``build/views``, and ``make views-1.0`` those of release 1.0 into
``build/views_1.0``. None of them is committed. The LEF is the same file as
that of 1.0; ``doc/integration.rst`` gives what changed in the timing
views.

CI
--

``.ci/run`` in a fresh clone of ``8690a1b`` with an empty ``HOME`` passed
in 808 s (no make target failed), beside the first minutes of the make
signoff above. It now also runs the timing ECO, its route check and its
SLVT check.

What is open
------------

The release carries the open points that the README lists: 34 gcell edges
over the adjusted capacity at global route, equivalence by random cycles
for 232 of 60,952 compare points in the ECO's sign-off run, DRC on 152 of
760 windows, LVS on metal only and the typical-only memory views. The SS
view's minimum period, open at release 1.0, is closed: 662.7 ps against the
673 ps period.
