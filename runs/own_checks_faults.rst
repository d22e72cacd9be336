Own checks on bad inputs
========================

Each of the project's own checks was run on a damaged copy of its input,
made under ``/var/cache/detpost-neg`` from the files in ``build`` of
20:02 to 20:17 (routed and placed DEF, synthesized and stitched
netlists). The good runs are those of the main build; ``slvt-share``
and the floorplan check were run again on the good input and passed
(``PASS SLVT share 0.02%``, ``0 failed``). The reset check has its own
record (``reset_check_det_last.rst``) and was not run again. These runs were
made by hand. The faults are now entries that the sign-off replays (see
`Faults in the sign-off`_ at the end).

Commands, with ``N=/var/cache/detpost-neg``::

   make slvt-share SLVT_DESIGN=$N/slvt_swapped.def
   make clock-report CLOCK_DESIGN=$N/clock_cut_root.def CHECKS=$N/checks_clock_root
   make clock-report CLOCK_DESIGN=$N/clock_cut_leaf.def CHECKS=$N/checks_clock_leaf
   make scan-shift SCAN_NETLIST=$N/scan_broken.v CHECKS=$N/checks_scan
   make idle-power POWER_NETLIST=$N/detpost_gates_open.v CHECKS=$N/checks
   make idle-power POWER_NETLIST=$N/missing.v CHECKS=$N/checks_power_missing
   PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 python3 flow/check_targets.py --def $N/fp_rotated.def \
     --config flow/config.mk --chains build/flow/reports/asap7/detpost/base/scan_chains.txt

Exit codes are those of the script; ``make`` reported each failure as
``Error 1`` and itself exited 2.

==============  ====================================================  ===========================================  ====
check           bad input                                             verdict printed                              exit
==============  ====================================================  ===========================================  ====
slvt-share      routed DEF, every second non-fill LVT cell renamed    ``FAIL SLVT share 50.01% is above 28%``      1
                ``_SL`` (52,755 of 105,537 cells)
slvt-share      same, 28.50% SLVT                                     ``FAIL SLVT share 28.50% is above 28%``      1
slvt-share      missing DEF                                           ``FAIL missing design file``                 1
clock-report    routed DEF, net ``core_clk`` cut from the root gate   ``FAIL 1 clock problems at corner slow``     1
                and ``clkbuf_0_core_clk`` (only its port is left)
clock-report    missing DEF                                           ``FAIL missing design``                      1
clock-report    routed DEF, ``clkbuf_leaf_46__021935_`` cut from its  ``PASS corner slow``, ``PASS corner fast``   0
                driver: 38 sorter flip-flops get no clock
scan-shift      stitched netlist: SI of flop 617 of chain 3           ``FAIL SCAN FAIL 1 of 16 chains``            1
                (``u_ingress.row_buffer[1][43]``) on its D net;
                flops 616 and 617 of chain 5 swapped, same run
idle-power      synthesized netlist, ENA of all six clock gates       ``FAIL idle is 79.9% of full load, above     1
                tied to ``1'b1``                                      15%``
idle-power      missing netlist                                       ``FAIL missing netlist``                     1
floorplan       placed DEF, ``u_records`` bank 1 orientation FN to E  2 ``FAIL`` lines, ``2 failed``               1
floorplan       placed DEF, pin ``det_valid`` moved to the west edge  ``FAIL pin det_valid is on the east edge``   1
floorplan       placed DEF, ``u_records`` bank 0 moved to the south   ``FAIL no cell inside a memory's halo ...    1
                row (y 103.68 to 2.16 um)                             (10509 found)``
floorplan       as above, and the 10,509 cells under it packed row    ``0 failed``                                 0
                by row into its old place, without overlaps
==============  ====================================================  ===========================================  ====

Report lines::

   clock_report: clock core_clk reaches no register clock pin
   clock_report: FAIL 1 clock problems at corner slow

   core_clk   flops    18467     358.4     368.3     395.0      36.6      (leaf cut; 18505 in the good run)
   clock_report: PASS corner slow

   scan_shift: chain 3 (scan_out[3]) length 1234 inverted 0: 33 of 64 bits wrong, first after shift 1234 (seen 1)
   scan_shift: chain 3 matches no length up to 1266
   scan_shift: chain 5 (scan_out[5]) length 1234 inverted 0: 64 bits back
   scan_shift: FAIL SCAN FAIL 1 of 16 chains (exit 1, log /var/cache/detpost-neg/checks_scan/scan/run/sim.log)

   window_power: idle total 63.4302 mW, macros 4.3334 mW, standard cells 59.0968 mW (sequential 58.5466, ...)
   idle_power: FAIL idle is 79.9% of full load, above 15%

   FAIL  u_records.g_bank\[1\].u_sram.u_macro stands upright, pins on a long edge (E)
   FAIL  u_records 0 and 1 stand back to back
   FAIL  pin det_valid is on the east edge (at 0.04, 88.33)

Weaknesses
----------

* ``clock-report`` lists only the registers that a clock reaches. It does
  not compare the count with the registers in the design, so a clock tree
  with one leaf buffer cut off passes at both corners with 38 flops
  unclocked.
* ``scan-shift`` checks only the length and polarity of each chain. Two
  flops swapped in chain 5 shift as before and pass, so a chain whose
  order differs from ``scan_chains.tsv`` is not caught.
* The floorplan check has no rule for a memory's row. The memory moved to
  the south row was caught only because cells still sat under it; with
  those cells moved into its old place it passes. This includes ``u_records
  0 and 1 stand back to back``, which compares x only, with bank 0 now
  101.5 um below bank 1.

Not run, or run otherwise
-------------------------

* ``make check-floorplan`` takes its DEF from the fixed path
  ``build/flow/detpost_placed.def`` and may rebuild it in the main build,
  so ``flow/check_targets.py`` was called directly with the same
  arguments.
* The damaged clock runs used placement estimates, as the extracted SPEF
  belongs to the undamaged layout. In the run with the root cut, ``make``
  stopped after the slow corner.
* The idle-power copy was made from the synthesized netlist (the
  ``make`` default). The recorded good run was on the stitched routed
  netlist, and the synthesized netlist was not run good, as only one full
  power simulation was allowed. The idle sequential power (58.5 mW, against
  0.08 mW in the good run) shows that the open gates caused the failure.
* Scan-shift ran once, with both faults in one netlist.

After the fixes
---------------

We fixed the three checks and ran them again on the damaged inputs, and on
the good input of each.

* ``clock-report`` also takes the clock pin of every register in the
  netlist, flip-flop or memory, and looks it up among the pins that the
  clocks reach. A corner fails when any register pin is reached by no
  clock, and the first ten such pins are named. It also fails when a clock
  reaches a pin that is not among the design's registers, so the two counts
  must agree.
* ``scan-shift`` reads the QN pin of every flop in ``scan_chains.tsv``
  during the last 64 shifts. Each flop must hold the bit applied as many
  shifts earlier as its place in the listing, inverted at every second
  flop because each QN drives the next scan input. ``scan_chains.py``
  writes these references as a module from the listing, which
  ``scan_shift.sh`` now requires. A misplaced flop is matched against the
  other places of its chain for the report. It is still one compile, and a
  run took 9 s.
* The floorplan check requires the record and kept stores above the core's
  middle line (95.04 um) and the run buffers below it. A back-to-back pair
  must stand at one y, with its backs at most the two halos apart
  (1.08 um), which leaves no room for a cell between them. The four
  run-buffer pairs are now held to the same test.

The main build was relinked to a new run at 20:43, so each good check ran
on the new build and on the older files that the damaged copies were made
from. We added one damaged input, ``scan_swapped.v``, which is the good
stitched netlist with only flops 616 and 617 of chain 5 swapped, to see the
order test on its own.

Commands, with ``A=$N/after`` and, for the scan runs, ``SIM_COMMAND`` and
``SIM_NETLIST_OPTIONS`` set as in ``tools/sim.mk``::

   make clock-report CLOCK_DESIGN=build/flow/detpost_routed.def CHECKS=$A/clock_good \
     CLOCK_SLOW_SPEF=build/flow/check_route.spef CLOCK_FAST_SPEF=build/flow/check_route.spef
   make clock-report CLOCK_DESIGN=/var/cache/detpost-build/flow/detpost_routed.def CHECKS=$A/clock_good_estimated
   make clock-report CLOCK_DESIGN=$N/clock_cut_leaf.def CHECKS=$A/clock_leaf
   make clock-report CLOCK_DESIGN=$N/clock_cut_root.def CHECKS=$A/clock_root
   scripts/scan_shift.sh $N/scan_swapped.v build/flow/reports/asap7/detpost/base/scan_chains.txt \
     $A/scan_swapped build/flow/results/asap7/detpost/base/scan_chains.tsv
   PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 python3 flow/check_targets.py --def $N/fp_moved_row_repacked.def \
     --config flow/config.mk --chains build/flow/reports/asap7/detpost/base/scan_chains.txt

The other scan and floorplan runs differ only in their input.

==============  ====================================================  ===========================================  ====
check           bad input                                             verdict printed                              exit
==============  ====================================================  ===========================================  ====
clock-report    routed DEF, ``clkbuf_leaf_46__021935_`` cut from its  ``FAIL 1 clock problems at corner slow``     1
                driver (38 flops reached by no clock)
clock-report    routed DEF, ``core_clk`` cut from the root gate       ``FAIL 2 clock problems at corner slow``     1
scan-shift      ``scan_swapped.v``, flops 616 and 617 of chain 5      ``FAIL SCAN FAIL 1 of 16 chains``            1
                swapped
scan-shift      ``scan_broken.v``, both faults                        ``FAIL SCAN FAIL 2 of 16 chains``            1
floorplan       placed DEF, ``u_records`` bank 0 in the south row,    2 ``FAIL`` lines, ``2 failed``               1
                the cells under it packed into its old place
floorplan       placed DEF, ``u_records`` bank 0 in the south row     3 ``FAIL`` lines, ``3 failed``               1
floorplan       placed DEF, ``u_records`` bank 1 orientation FN to E  2 ``FAIL`` lines, ``2 failed``               1
floorplan       placed DEF, pin ``det_valid`` on the west edge        ``FAIL pin det_valid is on the east edge``   1
==============  ====================================================  ===========================================  ====

==============  ====================================================  ===========================================  ====
check           good input                                            verdict printed                              exit
==============  ====================================================  ===========================================  ====
clock-report    ``build/flow/detpost_routed.def`` of 20:44 with       ``PASS corner slow``, ``PASS corner fast``   0
                ``check_route.spef`` of 20:33
clock-report    routed DEF of 20:13, placement estimates              ``PASS corner slow``, ``PASS corner fast``   0
scan-shift      netlist written from ``5_route.odb`` of 20:33         ``PASS SCAN PASS 16 chains, 19370 flops in   0
                                                                      order``
scan-shift      stitched netlist of 20:17                             same                                         0
floorplan       DEF written from ``3_place.odb`` of 20:26             ``0 failed``                                 0
floorplan       placed DEF of 20:12                                   ``0 failed``                                 0
==============  ====================================================  ===========================================  ====

Report lines::

   clock_report: design has 19370 flip-flop and 14 memory clock pins, 38 reached by no clock
   clock_report: no clock at u_sorter.u_network.stage_key[3][0][10]$_DFF_P_/CLK
   clock_report: FAIL 1 clock problems at corner slow

   clock_report: clock core_clk reaches no register clock pin
   clock_report: design has 19370 flip-flop and 14 memory clock pins, 18519 reached by no clock
   clock_report: FAIL 2 clock problems at corner slow

   clock_report: design has 19370 flip-flop and 14 memory clock pins, 0 reached by no clock
   clock_report: PASS corner slow

   scan_shift: chain 5 flop 616 (u_decode.logit_scale[9]$_DFF_P_) holds the bit of flop 617
   scan_shift: chain 5 flop 617 (u_decode.u_fetch.record[19]$_DFFE_PP_) holds the bit of flop 616
   scan_shift: chain 5: 2 of 1234 flops not at their listed positions
   scan_shift: chain 3 flop 617 (u_ingress.row_buffer[1][43]$_DFFE_PP_) matches no flop of the chain
   scan_shift: chain 3: 618 of 1234 flops not at their listed positions

   FAIL  u_records.g_bank\[0\].u_sram.u_macro stands in the north row (y 2.16 to 86.16 um)
   FAIL  u_records 0 and u_records 1 stand back to back (gap 0.00 um, y 2.16 and 103.68 um)

Flops are counted from 1 at ``scan_in``, as in the first table.

Not run, or run otherwise:

* ``make`` stops after a failed corner, so the damaged clock runs did not
  reach the fast corner. The damaged runs used placement estimates as
  before.
* ``make scan-shift`` and ``make check-floorplan`` write into the main
  build. The good stitched netlist and placed DEF of the new build were
  written into ``$A`` from its routed and placed databases with
  ``flow/write_netlist.tcl`` and ``flow/write_def.tcl``, and the scripts
  were called directly.
* The order test expects each QN to drive the next scan input, as the
  stitch writes it. A chain stitched another way would fail at every second
  flop rather than pass.
* ``slvt-share``, ``idle-power`` and the reset check are unchanged and were
  not run again.

Faults in the sign-off
----------------------

The faults are now ``[[fault]]`` entries at the end of
``signoff/detpost.toml``. The sign-off plants each fault in its own copy of
the project and its build, then runs the own check there. The check must
pass on a clean copy and, on the damaged copy, fail with the line that the
entry names. A small script under ``tests/faults`` damages the copy's input
in place. The script writes a new file and renames it over the old one. It
refuses to run where ``build`` lies outside the working tree, so that it
cannot damage the shared layout. The build is larger than 3 GB, so each
entry lists under ``needs`` the files over 1 MB that its check reads.

=======================  ===========================================  =====================================================
fault                    damage                                       line required
=======================  ===========================================  =====================================================
slvt_half_swapped        routed DEF, every second LVT logic cell      ``slvt_share: FAIL SLVT share``
                         renamed SLVT (53,777 of 107,555)
clock_leaf_cut           routed DEF, ``clknet_leaf_0__021932_`` cut   ``clock_report: FAIL 1 clock problems at corner slow``
                         from its buffer (25 flops unclocked)
scan_in_on_data          stitched netlist, scan input of flop 618 of  ``scan_shift: FAIL SCAN FAIL 1 of 16 chains``
                         chain 3 on its D net
power_half_spef          route check SPEF cut before the first net    ``window_power: FAIL parasitics annotate only``
(release)                after its middle (53,115 of 113,367 nets)
floorplan_pin_west       placed DEF, ``det_valid`` on the west edge   ``FAIL  pin det_valid is on the east edge``
reset_det_valid_dropped  ``rtl/detpost_egress.sv``, reset of          ``reset_check: det_valid unknown on``
                         ``det_valid`` removed
=======================  ===========================================  =====================================================

The commands are ``make slvt-share``, ``make clock-report``,
``make idle-power`` and ``make reset-check``, together with the two below.

* ``make scan-shift SCAN_NETLIST=build/checks/scan/detpost_stitched.v``
  simulates the stitched netlist as it stands. The damage is therefore in
  the netlist that the simulation reads, and the router is not started.
* ``make check-floorplan -o build/flow/detpost_placed.def`` takes the placed
  DEF as it stands. Without ``-o``, make would try to build the DEF again
  from the flow's stages (``make -n check-floorplan`` lists synthesis and
  the layout flow), and the copy holds none of those stages.

The reset fault of the earlier record (the reset of ``det_last`` removed)
now passes. ``det_last`` loads ``~empty & last``, which is 0 while the FIFO
is empty after reset. For that reason the entry removes the reset of
``det_valid``.

Replay of 23:07, which took 383 s::

   taskset -c 0-3 signoff run signoff/detpost.toml --only faults --out build/signoff/c5 -j 4

   PASS  faults       5 of 5 items passed, 383 s
           note: 1 faults are planted only at a release
           note: the project is over 3 GB, so its copies lack 79 built files of over 1 MB; a fault's needs = [paths] adds some
   SIGNOFF PARTIAL detpost (not signed off): 1 passed; not run: lock, design, bench, ...

For each item the report says that the command exited with 2 and printed
the required line. The clean copies passed every command (``PASS SLVT share
0.02%``, ``PASS corner slow`` and ``PASS corner fast``, ``PASS SCAN PASS 16
chains, 19370 flops in order``, ``0 failed``, ``PASS rtl, seeds 1 2``).

``power_half_spef`` is slow, because its clean run simulates the workload and
writes two dumps of 2 GB. It is therefore planted only by
``signoff run --release``, and a release run cannot be limited with
``--only``. No release run was made. At 23:15 we ran its script and command
by hand in two copies of the project under ``taskset -c 0-3``. Each copy
held the stitched netlist, the SPEF and the small files.

============  ============================================================================  ====
copy          verdict printed                                                               exit
============  ============================================================================  ====
clean         ``idle_power: PASS idle is 0.9% of full load (limit 15%)``                    0
damaged       ``window_power: FAIL parasitics annotate only 46.85% of the driven nets``     2
============  ============================================================================  ====
