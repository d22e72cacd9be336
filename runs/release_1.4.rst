Release 1.4
===========

Release 1.4 of ``detpost`` adds ``detpost_1634_eco1``: the 1.634 GHz grade
of release 1.3 with its leakage given back by an implant-only ECO on its
routed database (``leakage_1634.rst``). It takes the place of
``detpost_1634`` in the SoC, with the same LEF, pins, placement and wires.
Its build is commit ``0a0c01d``. The commits after it up to the release
commit change documents, run records, the sign-off record, ``make ci``, the
simulator's thread options and the survivor probes only, so the build is
the same. Releases 1.0 to 1.3 are unchanged: their RTL, constraints,
patches and layout scripts keep their content, and make still rebuilds and
signs off all four.

Sign-off from a clean checkout
------------------------------

The checkout was a fresh clone of ``96ee7d0`` (the build of ``0a0c01d``
plus a ``tools/`` commit) beside the specification's lock, with an empty
``build/``. ``make signoff`` started at 19:34. It rebuilt the five layouts
with their views and route checks by 20:07, and ran the project's own
checks and the floorplan check on each, side by side, together with the
equivalence steps of 1.2, the grade and 1.4 and the leakage ratio, by
20:30. Every own check passed on every layout (``0 failed`` in each of the
five logs), and the route checks repeated the recorded figures:

==========  ===============  ==============  ===================================
layout      route check      SLVT share      equivalence step
==========  ===============  ==============  ===================================
1.0         +10.3 / +8.7 ps  0.18%           \-
1.1         +10.3 / +8.7 ps  0.19%           \-
1.2         +10.3 / +8.7 ps  0.19%           ``EQUIVALENT``, exit 0
1.3         +14.3 / +5.1 ps  24.08%          ``EQUIVALENT``, exit 0
1.4         +14.6 / +6.1 ps  6.21%           ``EQUIVALENT``, exit 0
==========  ===============  ==============  ===================================

The scan shift passed through 16 chains on each layout (19,370, 19,370,
19,373, 19,551 and 19,551 flip-flops), the reset check, idle power (1.1%,
1.1%, 1.1%, 1.9% and 1.1% of full load), the clock report and the model
check at both corners on each, and ``make leakage-report`` gave 37.9% at SS
and 35.6% at TT.

The sign-off runs followed, one after another on 14 cores. The first two
compared their figures with ``runs/signoff.csv`` and passed::

   PASS  faults       5 of 5 items passed, 490 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS detpost: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       7 of 7 items passed, 848 s
   PASS  faults       6 of 6 items passed, 518 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS detpost_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Each run took about 52 minutes, most of it in the timing check's single
sessions, so the five runs and a release run one after another would have
taken about five hours. A release run beside the make's run of
detpost_eco1 was killed by the kernel for lack of memory at 22:22 (a
sign-off run holds about 12 GB in its main process). The make was
therefore stopped at 23:07, once detpost_eco1 had passed, and the release
run took its place on the same build. The sign-off runs of detpost_eco2 and
detpost_1634 then ran by hand on the same build, with the make's own
command line (``signoff run signoff/NAME.toml -j 14``).

Release run
-----------

``signoff run signoff/detpost_1634_eco1.toml --release -j 14 --out
build/signoff/release_1634_eco1`` ran on the clone's build, with the
checkout fast-forwarded to ``6f57ed0`` (the record of ``526ea7e``
committed), from 23:07 to 00:08. At a release the gating testbench does not
count, and the idle-power fault is replayed as well. It covers every check
of the make's own run of the configuration, with the release bars added.
Its last lines::

   PASS  frozen       26 of 26 items passed, 737 s
   PASS  goals        8 of 8 items passed, 0 s
           note: leakage_power_mw = 1.9805, with no bound
   PASS  faults       7 of 7 items passed, 1071 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS detpost_1634_eco1: 31 passed; not applicable: antenna, rebuilt, levels

=================================  ==============  ==============
figure                             1.3             1.4
=================================  ==============  ==============
setup slack, SS                    +9.3 ps         +9.55 ps
hold slack, FF                     +4.5 ps         +6.1 ps
total power, workload at TT        105.37 mW       104.16 mW
leakage, memories included         2.30 mW         1.98 mW
IR drop                            1.23%           1.228%
cells resized, added, removed      \-              84,008, 0, 0
cells moved, nets rerouted         \-              0, 0
mutants (main bench alone)         96.7%, 90%      96.7%, 90%
line and branch coverage           99.6%, 99.4%    99.6%, 99.4%
=================================  ==============  ==============

The figures are those of the ``--record`` run of 21:19 on the build in the
working checkout, to the last digit. The mutant survivors are the three of
1.3 (the sorter's fill bit, the divider copy's step compare and a record
bank's read enable), which ``make survivor-probe`` shows unseen at the
ports over the main bench's runs (``mutants.rst``). The RTL check left 370
of 61,495 compare points to 20,000 random cycles, where ``make
equivalence-leakage`` proved the routed netlist equal to the grade's RTL.
The lock check passed (3 of 3).

Runs of 1.2 and 1.3
-------------------

The sign-off runs of detpost_eco2 and detpost_1634 ran on the same build
after the release run, one after another, with the checkout at
``6f57ed0``. detpost_eco2 ran from 00:08 to 01:07::

   PASS  frozen       7 of 7 items passed, 870 s
   PASS  faults       6 of 6 items passed, 507 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS detpost_eco2: 31 passed; not applicable: antenna, rebuilt, levels

detpost_1634 ran from 01:07 to 01:59::

   PASS  frozen       4 of 4 items passed, 633 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 512 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS detpost_1634: 31 passed; not applicable: antenna, rebuilt, levels

So all five configurations passed on the clean checkout's build, four with
the make's command line and 1.4 in its release run.

A second ``make signoff`` from a clean checkout
----------------------------------------------

After the CI fix, ``make signoff`` ran again in a fresh clone of
``97ba15b`` with an empty ``build/``, from 03:21, without any other run on
the machine. It rebuilt the five layouts and ran every own check by 04:20:
``0 failed`` in each of the five check logs, the equivalence steps of 1.2,
the grade and 1.4 ``EQUIVALENT`` (exit 0), the route checks, SLVT shares,
idle power and leakage ratio (37.9% at SS, 35.6% at TT) equal to the table
above. Its sign-off runs then went one after another, each about 62
minutes:

=================  ============  ==============================================
configuration      run           result
=================  ============  ==============================================
detpost            04:20-05:22   SIGNOFF PASS, 30 passed (record 23/23)
detpost_eco1       05:22-06:24   SIGNOFF PASS, 31 passed (frozen 7/7, faults 6/6)
detpost_eco2       06:24-07:29   SIGNOFF PASS, 31 passed (frozen 7/7, faults 6/6)
detpost_1634       07:29-        29 groups passed and none failed by 08:32 (frozen 4/4,
                                 goals 8/8); faults and record still running
=================  ============  ==============================================

The run was stopped at 08:32, during the fault replays of detpost_1634,
for lack of time, so its verdict and the run of
detpost_1634_eco1 were not reached. Their passing runs on the build of the
first clean checkout stand above; this second make did not complete the
five in one run either.

What went unchecked
-------------------

- ``make reset-sync`` fails its listed miss ``short_pulse_logic_only`` on
  the grade's RTL, which 1.4 shares (README).
- The ECO times the func mode only; the sign-off's timing covered shift.
- The three surviving mutants are shown unseen for the bench's runs, and
  argued for every input (``mutants.rst``).
- ``make ci`` with the leakage part was not run in a fresh clone before the
  release. The landing CI of the release commit then failed after 1,658 s:
  the ECO copied the grade's ``5_route.sdc``, which only the grade's final
  stage writes, and CI routes the grade without finishing it. ``e375621``
  takes the route stage's ``5_1_grt.sdc`` (the same content, which the final
  stage copies); ``make ci`` in a fresh clone of it passed in 31.0 minutes,
  and its ECO repeated the swaps and slacks above. The release's files and
  figures are unchanged by it.
