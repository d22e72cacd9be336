Idle power with wire parasitics
===============================

Between frames detpost closes all six clock gates. Only the ungated stems
of the two clock trees and a few flip-flops on the free clocks keep
switching. Those stems are long buffered wires, but the idle-power check
(``make idle-power``) read the routed netlist with pin loads only, so their
wire load was missing from both windows. The check now also reads the SPEF
that the route check extracted.

The check
---------

The check simulates the workload test on the routed netlist and dumps
activity from the first beat of the frame onwards. It then splits the dump
into a full-load window and an idle window and takes the power of each. The
standard-cell figure is the total less the memories. Idle must stay at or
below 15% of full load.

We added one input, ``POWER_SPEF``. It is a make variable, and
``scripts/idle_power.sh`` reads it from the environment.

* If ``POWER_NETLIST`` is left at its default (the stitched routed
  netlist), ``POWER_SPEF`` defaults to ``build/flow/check_route.spef``.
  When another netlist is given, there is no default, because the
  synthesized netlist has no wires. ``make signoff`` passes the SPEF
  explicitly.
* A given SPEF must exist and the timer must be able to read it.
  ``POWER_MIN_SPEF_PCT`` (99%) of the driven nets must also receive
  parasitics. Otherwise the check fails.
* Outputs that drive no load are left out of the count. In this netlist
  these are 731 drivers (unused adder outputs and unread memory words), and
  the extraction has no net for any of them.

Corner and inputs
-----------------

==============  ==========================================================
input           used here
==============  ==========================================================
Liberty         ASAP7 NLDM at TT, 0.7 V, 25 C, LVT, SLVT and RVT, and the
                memories' own views
parasitics      ``build/flow/check_route.spef``, written at 21:33 by the
                route check from ``5_route.odb`` of 20:33 with the
                platform's extraction rules (``rcx_patterns.rules``, a
                single corner). Coupling capacitance is taken to ground.
netlist         ``build/checks/scan/detpost_stitched.v``, written at 22:01
                from the same routed database without taps and fill
clocks          core_clk at 673 ps, ring_clk at 10 ns from the bench
==============  ==========================================================

The parasitics reached 113,367 of 113,367 driven nets, and the activity
covered 422,642 of 422,642 pins in both windows.

Windows
-------

=========  ============  ============  ==========================================
window     from (ns)     to (ns)       length
=========  ============  ============  ==========================================
full load  13,214.0      58,364.0      45.150 us, first beat to summary taken
idle       58,364.0      79,370.0      21.006 us, 31,213 core_clk and 2,101
                                       ring_clk cycles
=========  ============  ============  ==========================================

The idle window of the dump has only 20 signals that change more than
twice, and every one of them is a clock net. No data net toggles.

=========  ==========================================  ===============================================
clock      running in idle                             behind it
=========  ==========================================  ===============================================
core_clk   the stem of 12 buffers, ``clkbuf_0`` to     root gate ``u_gate_root`` and input gate
           ``clkbuf_5_0__f``, ``clkbuf_leaf_0``,       ``u_gate_in``, both closed; 11 flip-flops: the
           ``clkbuf_6_0__f`` and ``clkbuf_leaf_1``     reset synchronizer (2), the ring request
           to ``_4``                                   synchronizer (2) and the ingress control (7)
ring_clk   the stem of 6 buffers, ``clkbuf_0`` to      ring gate ``u_gate_ring``, closed; the
           ``clkbuf_leaf_2``                           acknowledge synchronizer (2)
=========  ==========================================  ===============================================

The sort, merge and post gates sit behind the root gate and get no clock
edges at all.

Results
-------

Both columns come from one dump, which the run of 22:43 simulated. At 22:58
the power step was run again on that dump with and without the SPEF
(``POWER_REUSE=1``). The figures are standard-cell power in mW.

==========================  ==============  ===========  ======
window                      without wires   with wires   change
==========================  ==============  ===========  ======
full load                   32.574          35.912       +10.2%
idle                        0.280           0.332        +18.6%
idle share of full load     0.86%           0.92%
verdict                     PASS            PASS
==========================  ==============  ===========  ======

The first run of 22:43 used the SPEF too and gave the same figures, and so
did ``make idle-power`` with its defaults at 23:15. That run was made in a copy
of the project that holds the netlist and the SPEF. The main build's own run
of 22:12 on the same netlist, without wires, also gave 32.574 and 0.280 mW.

Report lines of the run with wires::

   window_power: parasitics annotate 113367 of 113367 driven nets (100.00%) from /var/cache/detpost-build2/flow/check_route.spef
   window_power: busy total 93.6789 mW, macros 57.7671 mW, standard cells 35.9117 mW (sequential 21.1594, combinational 14.7526, clock 0.0000)
   window_power: idle total 2.1367 mW, macros 1.8046 mW, standard cells 0.3321 mW (sequential 0.0784, combinational 0.2534, clock 0.0000)
   idle_power: PASS idle is 0.9% of full load (limit 15%)

The clock group reads zero because the check swaps the clocks for a virtual
one, so that each pin takes its activity from the dump. The clock cells are
therefore counted under combinational.

With wires, idle switching power rises from 0.014 to 0.066 mW. Internal
power (0.096 mW) and leakage (0.170 mW) do not change. We ran the timer once
more on the idle window alone. It gives the 845 clock buffers and 6 gates
0.145 mW with wires and 0.093 mW without. Most of the increase sits in
``clkbuf_6_0__f_core_clk`` and ``clkbuf_leaf_0_core_clk``, which carry the
stem to the input gate at the west edge. Together they take 0.047 mW with
wires, against 0.019 mW without. The clock stems now make up most of the
dynamic idle power, but leakage remains the largest single part of idle.
At full load, switching power rises from 6.41 to 9.64 mW.

Bad inputs
----------

We ran the idle-power check on damaged copies of its SPEF. In every run the
script exits 1, and make reports ``Error 1``.

======================================  ==============================================================
SPEF                                    verdict printed
======================================  ==============================================================
missing file                            ``FAIL missing parasitics: .../check_route_missing.spef``
first 70,000,000 bytes, cut inside a    ``FAIL read_spef: Error: 1670 ... line 2642703, syntax error``
net
cut before the first net after the      ``FAIL parasitics annotate only 46.85% of the driven nets``
middle (53,115 of 113,367 nets)
======================================  ==============================================================

The missing file fails before the simulation. The other two fail in the
power step.

Commands
--------

The simulator was limited to four threads through ``SIM_NETLIST_OPTIONS``.
The runs with ``POWER_REUSE=1`` had the dump and simulation log of the 22:43
run linked into their own folders::

   make idle-power CHECKS=build/checks/c2/wires POWER_NETLIST=build/checks/scan/detpost_stitched.v \
     POWER_SPEF=build/flow/check_route.spef POWER_KEEP_VCD=1
   make idle-power CHECKS=build/checks/c2/wires POWER_NETLIST=build/checks/scan/detpost_stitched.v \
     POWER_SPEF=build/flow/check_route.spef POWER_REUSE=1
   make idle-power CHECKS=build/checks/c2/pins POWER_NETLIST=build/checks/scan/detpost_stitched.v \
     POWER_SPEF= POWER_REUSE=1
   make idle-power CHECKS=build/checks/c2/missing POWER_NETLIST=build/checks/scan/detpost_stitched.v \
     POWER_SPEF=build/checks/c2/bad/check_route_missing.spef
   make idle-power CHECKS=build/checks/c2/truncated POWER_NETLIST=build/checks/scan/detpost_stitched.v \
     POWER_SPEF=build/checks/c2/bad/check_route_truncated.spef POWER_REUSE=1
   make idle-power CHECKS=build/checks/c2/half POWER_NETLIST=build/checks/scan/detpost_stitched.v \
     POWER_SPEF=build/checks/c2/bad/check_route_half.spef POWER_REUSE=1
   make -n idle-power
   make -n idle-power POWER_NETLIST=build/synth/detpost.v

The two dry runs print the default inputs. The first prints
``POWER_SPEF=build/flow/check_route.spef`` with the stitched netlist, and the
second prints an empty ``POWER_SPEF`` with the synthesized netlist.

The default run of 23:15 was a plain ``make idle-power`` under
``taskset -c 0-3``, made in a copy of the project whose build held only the
stitched netlist, the SPEF and the small files.

Merge-channel layout
--------------------

The make signoff of 01:03 from a clean checkout of ``f3817c2`` (sign-off run
of 00:33) ran the check with wires on the new layout, with the run buffers
around the merge channel and ``core_clk`` under its middle. Its inputs were
the stitched netlist and the route check's SPEF, both written at 00:19 from
the new ``5_route.odb``. The workload was simulated at 00:22 and the power
step ended at 00:28. The parasitics reached 113,547 of 113,547 driven nets,
and the activity covered 422,678 of 422,678 pins in both windows. The
windows are the same as above to the nanosecond.

==========================  ==============  ==============  ======
window, with wires (mW)     layout of       merge channel,  change
                            20:35 (22:58)   01:03
==========================  ==============  ==============  ======
full load                   35.912          35.308          -1.7%
idle                        0.332           0.395           +19%
idle share of full load     0.92%           1.1%
verdict                     PASS            PASS
==========================  ==============  ==============  ======

Report lines::

   window_power: parasitics annotate 113547 of 113547 driven nets (100.00%) from .../flow/check_route.spef
   window_power: busy total 93.0746 mW, macros 57.7671 mW, standard cells 35.3075 mW (sequential 21.1916, combinational 14.1160, clock 0.0000)
   window_power: idle total 2.2000 mW, macros 1.8046 mW, standard cells 0.3954 mW (sequential 0.0806, combinational 0.3145, clock 0.0000)
   idle_power: PASS idle is 1.1% of full load (limit 15%)

In idle, switching power is 0.092 mW (0.066 mW before), internal power
0.130 mW (0.096 mW) and leakage 0.172 mW (0.170 mW). At full load,
switching power is 9.51 mW (9.64 mW before). Memory power is unchanged at
57.77 mW under full load and 1.80 mW in idle.

The idle window again has no data net that toggles. Only 30 nets change
after their first value (20 before), all of them clock nets: the two clock
ports, a core_clk stem of 22 buffers (``clkbuf_0_core_clk`` to
``clkbuf_leaf_7_core_clk``, 12 before) and the ring_clk stem of 6 buffers.
Behind them stand the same closed gates and the same 13 flip-flops as
before. The core_clk stem now runs from the pin at the south edge to the
input gate in the west column (``clkbuf_leaf_0_core_clk`` at x 14.0,
y 95.6 um), and six of its seven flip-flop leaves stand in the band between
the macro rows. Since the flip-flops and gates are the same, the rise of
idle dynamic power from 0.162 to 0.223 mW comes from that longer stem. We
did not time the idle window cell by cell on this layout.

Not checked
-----------

* Only the typical corner was run. The SPEF has a single extraction corner,
  and the check has no slow or fast power figure. Memory power comes from
  the memories' Liberty views.
* The first run with wires (22:43) used the script before we fixed how it
  looks up unannotated port drivers, a case that the good SPEF does not
  reach. The 22:58 runs and the runs on bad inputs use the final script.
* ``make signoff`` was not run on the layout of 20:35. Its ``checks`` line
  passes ``POWER_SPEF``, and the make signoff of 01:03 ran the check that
  way (*Merge-channel layout*).
* With ``make -j``, ``checks`` can start ``idle-power`` before
  ``scan-shift`` has rewritten the stitched netlist. Nothing orders the two.
