Release 1.0
===========

Release 1.0 of ``detpost`` is commit ``fae40fc`` ("Figures of make signoff
from a clean checkout of the merge-channel floorplan"), with the RTL frozen
at ``c9664ac`` and the floorplan of ``floorplan_congestion.rst`` (run P). The
commits after it up to the release commit change documents and run records
only (``README.rst``, ``doc/`` and ``runs/``), so the build is the same.

Sign-off from a clean checkout
------------------------------

The checkout was a fresh clone of ``fae40fc`` beside the specification's
lock, so that the lock check compares the copies, with an empty ``build/``
and an empty ``HOME``. ``make signoff SIGNOFF_ARGS="-j 8"`` rebuilt
synthesis, the layout flow with its hold ECO, the final GDS and the views,
ran the route check, the own checks and the floorplan check, and then the
whole ``signoff run``.

The first attempt (01:05 to 01:26) built everything and passed every own
check, but its ``signoff run`` was killed by the kernel for lack of memory
(``Out of memory: Killed process ... (python3)``) while the release run
below and a CI run in another clone shared the machine. ``make signoff``
was run again in the same checkout and build from 02:12 to 03:03, with
nothing else on the machine. Make found every stage of the layout up to
date, so only the route check, the own checks and the sign-off ran again.
It exited with 0, and the sign-off's last lines were::

   PASS  mutants      2 of 2 items passed, 1978 s
   PASS  drc          3 of 3 items passed, 2055 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 318 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS detpost: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check compared the copies (2 of 2), and the record check held
every figure of ``runs/signoff.csv``: setup +15.1 ps at SS, hold +8.6 ps at
FF, 15,750 um2 of cells, 96.52 mW, as in the run of 01:03 on ``f3817c2``.

Own checks of the same run:

==================  ===========================================================
check               result
==================  ===========================================================
route check         0 failed (setup +10.3 ps, hold +8.7 ps, router DRC 0)
reset               ``reset_check: PASS rtl, seeds 1 2``
SLVT share          ``slvt_share: PASS SLVT share 0.18% (limit 28%)``
scan shift          ``scan_shift: PASS SCAN PASS 16 chains, 19370 flops in order``
idle power          ``idle_power: PASS idle is 1.1% of full load (limit 15%)``
clock report        ``clock_report: PASS corner slow``, ``PASS corner fast``
timing views        ``model_check: PASS corner ss``, ``PASS corner ff``
floorplan targets   0 failed
==================  ===========================================================

Release run
-----------

``signoff run signoff/detpost.toml --release --out build/signoff/release
-j 6`` ran on the same build from 01:21 to 02:16. At a release the extra
gating testbench does not count, and the idle-power fault is replayed as
well. Its last lines::

   PASS  mutants      2 of 2 items passed, 2603 s
   PASS  drc          3 of 3 items passed, 2699 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 585 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS detpost: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The main testbench alone caught 27 of 30 mutants over all modules (90%,
bar 85%) and 19 of 20 in control logic (95%, bar 70%). Its survivors are
the sorter's ``p - fill`` bit, the reset value of ``phase`` bit 0,
``write_ptr[0]`` in the egress busy flag (the last two are caught by the
gating testbench, which a release does not count) and ``~rs_we`` in a
record-store read (``mutants.rst``). Coverage by the main testbench alone
was 99.7% of lines and 99.4% of branches. Setup was +15.1 ps and hold
+8.6 ps, and the record check held every figure of ``runs/signoff.csv``.

Views
-----

``make views`` in the same run wrote, into ``build/views``: ``detpost.gds``
(the memories merged as their LEF pins and outlines), ``detpost.lef``,
``detpost_ss.lib`` and ``detpost_ff.lib`` (one corner a session),
``detpost.v`` (no taps or fill), ``detpost_ss.spef``, ``detpost_ff.spef``,
``detpost_func.sdc`` and ``detpost_shift.sdc``. None of them is committed.
``doc/integration.rst`` gives their figures.

CI
--

``.ci/run`` in a fresh clone of ``fae40fc`` with an empty ``HOME`` passed
in 663 s (``exit 0``), while the sign-off above ran beside it.

What is open
------------

The release carries the open points that the README lists: 34 gcell edges
over the adjusted capacity at global route, equivalence by random cycles for
232 of 60,952 compare points, DRC on 152 of 760 windows, LVS on metal only,
the typical-only memory views, and the SS view's minimum period above the
clock period.
