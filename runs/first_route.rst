First routed run
================

The first full run of the layout flow took the RTL of 18:00 from synthesis to
GDS and the hand-off views in about 9 minutes, with 84,000 cells and the 14
memories. Every net was routed, the router left no DRC violation, and the
routed netlist was proved equal to the RTL.

The route check then reported setup met and hold missed at the fast corner on
the write-data pins of the run buffers and the record store::

    ok     worst setup slack 2.5 ps
    FAIL   worst hold slack -25.0 ps

Both figures were wrong, and the router's log warned that the placed design
had no wire parasitics. The router's extraction reaches the timer only through
``write_spef`` and ``read_spef``, so the check timed the layout with no wires.
Timed on the extracted SPEF, read once per corner, the same database had setup
-29.2 ps (TNS -569 ps) and hold +6.2 ps. The full sign-off run on this layout
agreed on setup and found two misses that the check could not see:

    fail setup/func/SS: -0.025133 ns (at least 0), u_decode.u_area.height_14[12]$_DFFE_PP_/QN to u_decode.u_area.part_high_15[23]$_DFFE_PP_/D
    fail hold/shift/SS: -0.058992 ns (at least 0), scan_in[4] to u_merge.lane_data[3][56]$_DFF_P_/SI
    fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...

Functional hold passed at every corner. The shift-mode misses come from the
scan inputs, which drove the first scan input of each chain directly and whose
hold the functional constraints leave out. The clock check failed on the egress
registers, whose leaf was slow and late::

    fail port_skew/func/SS/core_clk: 0.04092 ns (at most 0.03365), u_egress.det_data[1]$_DFFE_PP_/CLK at 0.3711, mean 0.3301
    fail slew/func/TT: 116.47 ps (at most 60), u_egress.det_data[1]$_DFFE_PP_/CLK; 87 of 19344 pins over

The exceptions check, which read the constraints while they were being edited,
also asked for a reason right above three of the scan and reset exceptions.

Other findings of this run:

* Placement repaired only slew and load. Placed setup was -167.3 ps (TNS
  -5,776 ps, 184 endpoints), far outside the 34 ps allowed at placement.
* The memories hung on the nearest leaf of the register tree, up to 93 um from
  the leaf buffer, and were clocked about 60 ps after the flip-flops that feed
  them. Hold repair after the tree added 12,194 buffers, 845 more in a second
  pass and 2,342 after global routing. Chains of up to nine buffers on
  ``addr_in`` then missed setup by 19.5 ps at the slow corner.

========================  =========================  ==========================
figure                    route check as committed   extracted, both corners
========================  =========================  ==========================
setup WNS                 +2.5 ps                    -29.2 ps
setup TNS                 0                          -569 ps
hold WNS                  -25.0 ps                   +6.2 ps
router DRC                0                          0
========================  =========================  ==========================

The check was mended to extract, write and read the SPEF for each corner before
it reads the constraints (see ``hold_memory_clocks.rst``). Antennas, power and
the views were not looked at beyond the sign-off run's verdicts.
