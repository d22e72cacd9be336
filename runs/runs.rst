Layout runs
===========

Each row is one run of the layout flow at full size. Slack is taken after
detailed routing on the extracted SPEF, at both corners, with the functional
constraints (``make check-route``). Overflow is the tracks over the adjusted
capacity that global routing left after its last full pass, all on edges that
still had free tracks. Cell area counts the standard cells without fill
and taps (from 20:08 on, the sign-off run's own figure). Placed timing is in ``placement_repair.rst``.

=================================  ============  =========  =========  ========  ========  ===  ==========
run                                stage         WNS        TNS        hold      overflow  DRC  cell area
=================================  ============  =========  =========  ========  ========  ===  ==========
`first_route.rst`_ (18:14)         GDS, views    -29.2 ps   -569 ps    +6.2 ps   1,834     0    15,572 um2
`placement_repair.rst`_ (18:36)    routed, ECO   \-         \-         +10.0 ps  \-        0    \-
`hold_memory_clocks.rst`_ (18:45)  routed, ECO   -3.5 ps    -3.5 ps    +10.0 ps  1,526     0    \-
`hold_memory_clocks.rst`_ (19:25)  GDS, views    +3.7 ps    0          +8.7 ps   1,257     0    15,814 um2
`full_signoff.rst`_ (20:08)        sign-off      +13.0 ps   0          +7.9 ps   2,946     0    15,631 um2
`full_signoff.rst`_ (20:35)        sign-off      +10.5 ps   0          +8.7 ps   3,519     0    15,770 um2
`floorplan_congestion.rst`_ (H)    routed, ECO   +10.0 ps   0          +8.2 ps   22        0    \-
`floorplan_congestion.rst`_ (P)    routed, ECO   +10.3 ps   0          +8.7 ps   34        0    \-
``make signoff`` (01:03)           sign-off      +10.3 ps   0          +8.7 ps   34        0    15,750 um2
`release_1.0.rst`_ (03:03)         sign-off      +10.3 ps   0          +8.7 ps   34        0    15,750 um2
`floorplan_congestion.rst`_ (Q-W)  global route  \-         \-         \-        19 - 361  \-   \-
`floorplan_congestion.rst`_ seeds  global route  \-         \-         \-        16 - 75   \-   \-
`eco1_timing.rst`_ 1 (06:43)       timing ECO    +15.6 ps   0          +8.7 ps   \-        0    \-
`eco1_timing.rst`_ 2 (07:33)       timing ECO    +10.3 ps   0          +8.7 ps   \-        0    \-
``make signoff`` 1.1 (10:03)       sign-off      +10.3 ps   0          +8.7 ps   34        0    15,750 um2
`release_1.1.rst`_ (10:39)         sign-off      +10.3 ps   0          +8.7 ps   34        0    15,750 um2
`eco2_any_class.rst`_ 1            function ECO  -511.6 ps  \-         +8.7 ps   \-        0    \-
`eco2_any_class.rst`_ 2            function ECO  -95.2 ps   \-         +8.7 ps   \-        0    \-
`eco2_any_class.rst`_ 3            function ECO  +10.3 ps   0          +5.4 ps   \-        0    \-
`eco2_any_class.rst`_ 4            function ECO  +10.3 ps   0          +8.7 ps   25 (24)   0    \-
``make signoff`` 1.2 (17:46)       sign-off      +10.3 ps   0          +8.7 ps   25        0    15,755 um2
`release_1.2.rst`_ (18:26)          sign-off      +10.3 ps   0          +8.7 ps   25        0    15,755 um2
`grade_1634.rst`_ T0               GDS           +13.0 ps   0          +5.8 ps   83        0    \-
`grade_1634.rst`_ T0d              GDS           +10.7 ps   0          +8.9 ps   54        0    \-
`grade_1634.rst`_ G1               GDS, views    +11.2 ps   0          +6.7 ps   \-        0    \-
`grade_1634.rst`_ G6               GDS, views    +11.6 ps   0          +5.1 ps   23        0    15,843 um2
`grade_1634.rst`_ G7               GDS           +10.2 ps   0          +5.0 ps   29        0    \-
`grade_1634.rst`_ G8               GDS           -3.0 ps    \-         +5.1 ps   25        0    \-
`grade_1634.rst`_ G9               GDS, views    +13.9 ps   0          +5.2 ps   52        0    \-
`grade_1634.rst`_ G10              GDS, views    +14.3 ps   0          +5.1 ps   58        0    \-
``make signoff`` 1.3 (04:25)       sign-off      +14.3 ps   0          +5.1 ps   58        0    15,510 um2
`release_1.3.rst`_ (04:50)         sign-off      +14.3 ps   0          +5.1 ps   58        0    15,510 um2
`leakage_1634.rst`_ 2              leakage ECO   +14.45 ps  0          \-        \-        \-   \-
`leakage_1634.rst`_ 3              leakage ECO   +9.4 ps    0          \-        \-        \-   \-
`leakage_1634.rst`_ 4              leakage ECO   +14.6 ps   0          +6.1 ps   \-        0    \-
``signoff --record`` 1.4 (21:19)   sign-off      +14.6 ps   0          +6.1 ps   \-        0    15,510 um2
``make signoff`` 1.4 (20:07)       route check   +14.6 ps   0          +6.1 ps   \-        0    \-
`release_1.4.rst`_ (00:08)         sign-off      +14.6 ps   0          +6.1 ps   \-        0    15,510 um2
``make ci`` 1.4 (03:11)            route check   +14.6 ps   0          +6.1 ps   \-        0    \-
`ring_reset_1.5.rst`_ 1.2, 1       function ECO  +10.3 ps   0          +8.7 ps   \-        0    \-
`ring_reset_1.5.rst`_ 1.4, 2       function ECO  -75.8 ps   \-         +6.1 ps   \-        \-   \-
`ring_reset_1.5.rst`_ 1.2, 3       function ECO  +10.3 ps   0          +8.7 ps   \-        0    \-
`ring_reset_1.5.rst`_ 1.4, 3       function ECO  +13.8 ps   0          +6.1 ps   \-        0    \-
``signoff --record`` 1.5 (23:04)   sign-off      +15.1 ps   0          +8.6 ps   \-        0    15,766 um2
``signoff`` 1.5 grade (23:49)      sign-off      failed     \-         \-        \-        \-   \-
``signoff`` 1.5 grade (00:46)      sign-off      +9.5 ps    0          +6.1 ps   \-        0    15,520 um2
``make ci`` 1.5 (01:20)            route check   +10.3 ps   0          +8.7 ps   \-        0    \-
``make ci`` 1.5 grade (01:20)      route check   +13.8 ps   0          +6.1 ps   \-        0    \-
=================================  ============  =========  =========  ========  ========  ===  ==========

The runs A to P of ``floorplan_congestion.rst`` moved the run buffers
around a merge channel and turned the record banks towards the decoder. H
and P are listed; the record has the rest. ``make signoff`` of 01:03 rebuilt
P from a clean checkout of ``f3817c2`` and repeated its figures exactly. Its
sign-off run gave +15.1 ps setup and +8.6 ps hold, and ``release_1.0.rst``
has the run on the release commit.

The runs Q to W and the placer's draws (seeds 1 to 10 of P, 1 to 5 of two
variants) went from the floorplan to global route only, to find what the
overflow left at P rests on. None reached zero and none was kept; the
record gives each run's overflow before and after the repairs at global
route, and why the rest stays.

The timing ECO of release 1.1 runs on the routed database of P after its
hold ECO, and its rows give the stage's own figures with both corners
loaded. Its first attempt moved 2,924 cells on the register paths to SLVT
and did not move the timing view, so it was not kept; the second moved the
17 cells on the paths into the root clock gate's enable, and is the stage
that make runs. Neither added, moved or resized a cell to another
footprint, so the routing is that of P. ``make signoff`` of 08:22 to 10:03
rebuilt P and the ECO from a clean checkout of ``8690a1b``; its row gives
the route check of the ECO's layout, which equals that of P, and both
sign-off runs gave +15.1 ps setup and +8.6 ps hold, as did the release run
on the ECO's configuration in ``release_1.1.rst``.

The functional ECO of release 1.2 runs on the routed database of the
timing ECO, and its rows give the stage's own figures with both corners
loaded. Its first two attempts placed the active copy of the new field
too far from its sources or from the IoU units and missed setup; the third
met timing but left long unbuffered connections whose slew the sign-off
failed, and missed shift-mode hold at the new crossing; the fourth is the
stage that make runs. Its overflow is that of a global route of the
finished database with the flow's settings, against 24 edges for the
database of 1.1 routed the same way (``make global-route-eco2``).
``make signoff`` of 15:11 to 17:46 rebuilt 1.0, 1.1 and 1.2 from a clean
checkout of ``89b8dfb``; the 1.2 row gives the route check of its layout.
The sign-off runs of 1.0 and 1.1 passed and repeated their figures of
``8690a1b``; that of 1.2 failed one fault replay, whose script damaged the
wrong file (``eco2_any_class.rst``), and the release run in
``release_1.2.rst`` passed on the same build after the script was fixed.
All three gave +15.1 ps setup and +8.6 ps hold.

The rows of ``grade_1634.rst`` are full runs of the 1.634 GHz grade's
flow at 612 ps, from synthesis to the final stage, with the flow's route
check after the hold ECO. T0 laid out the 1.2 RTL with the scripts of 1.0,
T0d added the memory clock rule, and G1 to G10 laid out the grade's RTL as
it and the flow changed; the record says what each run decided. G10 is the
released flow. ``make signoff`` of 0e67b67 rebuilt it from a clean checkout
beside 1.0, 1.1 and 1.2 and signed off all four; its row gives the route
check of the grade's layout, and ``release_1.3.rst`` the release run on the
same build.

The rows of ``leakage_1634.rst`` are runs of the leakage ECO of release
1.4 on the grade's routed database, which changes no wire, so no overflow is
given. Attempt 2 was the timing-only trial, read by the ECO's own timer;
attempt 3 is the route check of the stage with scan enable free, and 4 that
of the released stage. The sign-off row of 21:19 is the ``--record`` run on
the build of ``0a0c01d``, whose sign-off timing read +9.55 ps setup and
+6.1 ps hold. ``make signoff`` from a clean checkout of ``96ee7d0`` rebuilt
it with the same figures, and ``release_1.4.rst`` has the release run on
that build. The row of 03:11 is the leakage part of ``make ci``
in a fresh clone of ``e375621``, on the grade's layout that CI routes itself.

The rows of ``ring_reset_1.5.rst`` are the ring reset ECO of release 1.5.
Run 1 on 1.2 met flat timing but put the SS view at 681.7 ps, and run 2 on
1.4 took ``rst`` from a leaf of the reset tree and missed setup at the
staging copy (the ECO's own extraction, so no TNS). Runs 3 are the released
stage, with their route checks. The grade's first sign-off run failed
``equiv`` only, against a reference that had been synthesized afresh; the
record gives the cause and the change of reference.

The run of 19:25 repeated that of 18:59 after a change to the comments of the
constraints, and gave the same figures. The run of 18:36 was timed only by its
own ECO, on the flow's constraints and before the route check read the SPEF
ahead of the constraints (setup -14.9 ps, hold -12.1 ps mended to +10.0 ps).
The sign-off run on the first layout also failed shift-mode hold at the scan
inputs (-59.0 ps), the port buffer rule and the clock checks at the egress
registers, which the route check does not cover.

.. _first_route.rst: first_route.rst
.. _placement_repair.rst: placement_repair.rst
.. _hold_memory_clocks.rst: hold_memory_clocks.rst
.. _full_signoff.rst: full_signoff.rst
.. _floorplan_congestion.rst: floorplan_congestion.rst
.. _release_1.0.rst: release_1.0.rst
.. _eco1_timing.rst: eco1_timing.rst
.. _release_1.1.rst: release_1.1.rst
.. _eco2_any_class.rst: eco2_any_class.rst
.. _grade_1634.rst: grade_1634.rst
.. _release_1.3.rst: release_1.3.rst
.. _release_1.2.rst: release_1.2.rst
.. _leakage_1634.rst: leakage_1634.rst
.. _release_1.4.rst: release_1.4.rst
.. _ring_reset_1.5.rst: ring_reset_1.5.rst
