detpost integration
===================

``detpost`` is one flat ASAP7 block of 375.84 x 190.08 um with 14 SRAM
macros, and the SoC places two copies of it, one behind each NPU cluster.
Each copy takes its cluster's anchors on the west edge, returns scored boxes
on the east edge, is configured over the register ring on the north edge and
takes its clock, reset and scan ports on the south edge. These notes give
the top level what it needs to place, supply, clock and time the copies.
Port behaviour, formats and the register map are in ``doc/interface.rst``
(*detpost interface*), which we cite by section rather than repeat.

Release 1.3 adds a second layout of the 1.2 function for the SoC's
1.634 GHz grade (*Speed grade 1.634 GHz*, below), and releases 1.4 and 1.5
change the layouts as their own sections say. Everything else in these
notes is that of release 1.2 and holds for the grade unless a section says
otherwise.

Release 1.2's layout is that of release 1.1 with the cells of
one new ring field added by a functional ECO (*Changes since release 1.1*,
below), and release 1.1 is that of release 1.0 after a timing ECO that
moved 17 cells to their SLVT twins (*Changes since release 1.0*). Figures
that the ECOs change come from the make signoff of 15:11 to 17:46 from a
clean checkout of ``89b8dfb``, which built all three layouts and signed
off 1.0 and 1.1, and from the release run of 1.2 on that build
(``runs/release_1.2.rst``). The others come from the make signoff of 01:03 from a clean
checkout of ``f3817c2`` (sign-off run of 00:33), on the layout of release
1.0, and hold for 1.1 and 1.2 because neither ECO changed the outline,
pins or placement of a cell of 1.0, nor a buffer or wire of its clock tree.
That run built the layout with the run buffers in two groups around the
merge channel and ``core_clk`` in the middle of that channel
(``doc/plan.rst``, *Floorplan*), and passed every check that applies
(``build/signoff/detpost/report.json``, figures in ``runs/signoff.csv``).

Speed grade 1.634 GHz (release 1.3)
-----------------------------------

Release 1.3 is a second layout of the 1.2 function, ``detpost_1634``,
closed at 612 ps for the SoC's higher grade. It takes 1.2's place: the
outline, pins, pin order, orientation rules, keep-out, supply straps and
memories are those of 1.2, and its LEF is the same file byte for byte
(``make views-1.3`` against ``make views``). Its function, register map and
port cycles are those of 1.2 (``doc/interface.rst``, *Speed grade 1.634
GHz*). What differs for the top is timing, clocking and power; the figures
below come from the make signoff of 02:39 from a clean checkout of
``0e67b67`` (``make check-model``, ``make clock-report`` and ``make
idle-power`` on the grade's layout, and its sign-off run).

=====================================  ====================  ====================
figure                                 1.2 (673 ps)          1.3 (612 ps)
=====================================  ====================  ====================
core_clk minimum period, SS view       662.7 ps              595.3 ps
core_clk minimum period, FF view       462.2 ps              408.8 ps
core_clk mean arrival, SS / FF         326.4 / 193.3 ps      266.2 / 168.7 ps
ring_clk mean arrival, SS / FF         172.5 / 106.3 ps      159.3 / 103.9 ps
NPU inputs, setup at SS / hold at FF   62.8 / 42.1 ps        35.4 / 28.4 ps
``det_ready``, setup / hold            41.9 / 33.1 ps        36.1 / 21.3 ps
``npu_ready`` clock to output          556.3 / 280.2 ps      428.7 / 233.0 ps
detection outputs clock to output      558.5 / 247.2 ps      469.1 / 212.0 ps
ring inputs, setup / hold              4114.2 / 45.7 ps      4215.1 / 19.0 ps
``ring_out`` clock to output           356.5 / 171.8 ps      320.2 / 162.5 ps
flip-flops                             19,373                19,551
standard-cell power, full load (TT)    35.317 mW             41.537 mW
standard-cell power, idle (TT)         0.397 mW              0.802 mW
=====================================  ====================  ====================

* The grade's clock tree is built from SLVT buffers and is shallower, so
  the mean arrival that the top balances its tree to is 60 ps earlier at
  SS (the model check's flat figures of both layouts in the same make). The Liberty views carry the earliest and latest arrival on each clock
  pin, as before.
* The port budgets are the same picoseconds as in 1.2 (270 ps for the NPU,
  340 ps for the detection output), so the block's own share of each port
  is 61 ps shorter. The margins above are what the views leave on the
  block's side with the budgets used exactly.
* The detection outputs leave through one select gate after the output
  slots' flip-flops, inside the same budget.
* Scan chains 0 to 14 hold 1,245 or 1,246 flip-flops (chains 1, 4, 7, 10
  and 13 invert) and chain 15 holds 866, from the grade's own chain report;
  the scan ports are where 1.2 has them.
* SRAM power for IR is 4.40, 2.75 and 3.30 mW a macro at one access a
  612 ps cycle. The power and IR figures of the sign-off are those of the
  workload at 612 ps.

Changes since release 1.1
-------------------------

Release 1.2 adds ``nms_any_class`` at chain bit 431 (``doc/interface.rst``,
*Register map*). With it at 1, suppression ignores the class. This is an
interface change: 1.0 and 1.1 ignored bit 431 on ``ring_update`` and read
it as 0, so software written for them that shifts a 1 into bit 431 now
selects the class-agnostic mode. Software must write 0 there to keep
class-aware suppression. The status bits 429 and 430 keep their places, and
the chain stays 432 bits long.

The ECO added 36 cells and rerouted 74 nets (``runs/eco2_any_class.rst``).
The sign-off compared the 1.2 layout with that of 1.1 and found the ports,
pins, pin order, outline and placement unchanged, and the clock tree
unchanged but for its three new sinks. The LEF is the same file as that of
1.0 and 1.1.

=====================================  ====================  ====================
figure                                 1.1                   1.2
=====================================  ====================  ====================
chain bit 431                          reads 0, not loaded   ``nms_any_class``
core_clk minimum period, SS view       662.7 ps              662.7 ps
core_clk minimum period, FF view       462.3 ps              462.2 ps
ring inputs, setup left at SS          4114.1 ps             4114.2 ps
ring inputs, hold left at FF           38.5 ps               45.7 ps
scan chains 7 and 13                   1,233, inverting      1,234, not inverting
scan chain 15                          865, inverting        866, not inverting
flip-flops                             19,370                19,373
netlist view, instances                107,751               107,787
SPEF, nets                             113,547               113,583
=====================================  ====================  ====================

The view figures are those of ``make check-model`` on the views of each
release in the make signoff of 15:11 to 17:46; every other port figure
of the views is within 0.1 ps of 1.1. The ring inputs' hold grew because
the capture term of chain bit 431 loads ``ring_rst_n`` and
``ring_capture``. The chain figures are those of the ECO's chain report.

Changes since release 1.0
-------------------------

Release 1.0's SS timing view gave core_clk a minimum period of 693.8 ps,
over the 673 ps period. The view times the enable of the clock gate at the
clock root as if its source registers were clocked at about the latest
clock arrival in the block, 69 to 102 ps after their own arrival, and those
paths set the figure (``runs/eco1_timing.rst``). Release 1.1 moves the
logic cells on the seven paths into that enable, and six of their source
registers, to SLVT: 17 cells, each in its place with the same footprint and
pins.

=====================================  ==============  ==============
figure                                 1.0             1.1
=====================================  ==============  ==============
core_clk minimum period, SS view       693.8 ps        662.7 ps
core_clk minimum period, FF view       462.3 ps        462.3 ps
``npu_ready`` clock to output, SS      573.8 ps late   556.3 ps late
``npu_ready`` clock to output, FF      285.4 ps early  280.2 ps early
NPU inputs, hold left at FF            44.1 ps         42.1 ps
SLVT logic cells                       190             207
=====================================  ==============  ==============

The view figures are those of ``make check-model`` in the make signoff of
08:22, and the SLVT count that of ``make slvt-share``. Everything else that
the top sees is as in 1.0: the LEF is the same file, and the sign-off
compared the 1.1 layout with that of 1.0 and found the ports, pins, pin
order, outline, logic, clock tree and placement unchanged.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the
routed database of the functional ECO (``eco2/5_route.odb``) and the final
GDS of the same layout, with the constraints of release 1.2. ``make
views-1.1`` and ``make views-1.0`` write those of the earlier releases into
``build/views_1.1`` and ``build/views_1.0``. Nothing in them is committed. They depend on the
layout, so on a changed layout make runs the layout flow and the ECO first.
In the make signoff of 01:03 the views of 1.0 took 51 s on 4 threads.

==========================  ============================================  ==========================
file                        contents                                      written by
==========================  ============================================  ==========================
``detpost.gds``             final GDS, the memories merged as the pins    ``flow/views_gds.py``
                            and outlines of their LEF views               (KLayout)
``detpost.lef``             abstract with the pins as placed, the supply  ``flow/views_abstract.tcl``
                            pins on the M9 straps, M1 to M7 closed and
                            the M8 straps as obstructions
``detpost.v``               netlist without taps, fill and decaps         ``flow/views_abstract.tcl``
                            (107,787 instances in 1.2, the 14 memories
                            among them)
``detpost_ss.lib``,         timing model, one corner a session, written   ``flow/views.tcl``
``detpost_ff.lib``          from the functional constraints without the
                            driving cell
``detpost_ss.spef``,        extraction of 113,583 nets, written in the    ``flow/views.tcl``
``detpost_ff.spef``         session of its corner
``detpost_func.sdc``,       the mode's constraints as the routed block    ``flow/views_sdc.tcl``
``detpost_shift.sdc``       resolves them, both corners loaded
==========================  ============================================  ==========================

The SDC files stand alone, without the helper that the committed
constraints source. Each port budget is tied to the register
nearest the mean clock arrival at both corners
(``u_nms.g_main[0].u_iou.height_q[11]$_DFF_P_/CLK`` for core_clk and
``u_ring.hold[220]$_DFFE_PP_/CLK`` for ring_clk), and the reasons for each
exception stand in ``constraints/``.

``make check-model`` holds each Liberty view against flat timing of the
routed netlist with its SPEF at the same corner (``runs/model_check.rst``).
In the make signoff of 01:03 every port figure agreed within 3.5 ps (setup
of ``npu_eof`` at SS), against a tolerance of 5 ps. The views' delay arcs
carry no derate, while their setup and hold carry the block's own 5%. The
top therefore derates the block's cell as it derates any other cell, and the
check does the same.

Some figures are estimates, and the views carry them as such:

* The kit ships the memories with typical Liberty only. Sign-off times them
  at SS and FF with a 10% derate, so every path that touches a memory is an
  estimate, and so are the block's power and IR drop. No port path touches a
  memory.
* The kit has no memory layouts. The memory cells of the GDS hold the pins
  (on the pin purpose only), labels and outline of their LEF views and
  nothing else, and sign-off judged them as black boxes. Drawn as M4 metal,
  the kit's pin shapes break the M4 width and tip-to-tip rules of its deck.
* The kit has one set of RC rules, so the SS and FF SPEF files hold the same
  RC values.

Outline and pins
----------------

The outline is the die of 375.84 x 190.08 um, with the core 2.16 um inside
it on every side. Every signal pin is a shape 0.024 um wide and 0.084 um
deep at the die edge, on the kit's M4 or M5 track when the block's origin
lies on a multiple of 0.048 um.

=====================  =====  =====  ==============================  ====================================
interface              side   layer  place (um from the origin)      ports
=====================  =====  =====  ==============================  ====================================
NPU ingress            west   M4     y 95.15 to 188.56               ``npu_valid``, ``npu_sof``,
                                                                     ``npu_eof``, ``npu_data[383:0]``,
                                                                     ``npu_ready``
detection output       east   M4     y 88.24 to 100.72               ``det_valid``, ``det_last``,
                                                                     ``det_data[127:0]``, ``det_ready``
register ring          north  M5     x 20.84 to 79.50                ``ring_*`` (7 ports)
clock and reset        south  M5     x 181.068 and 179.052           ``core_clk``, ``core_rst_n``
scan                   south  M5     x 6.16 to 52.09                 ``scan_en``, ``scan_in[15:0]``,
                                                                     ``scan_out[15:0]``
supplies               above  M9     17 straps each                  ``VDD``, ``VSS``
=====================  =====  =====  ==============================  ====================================

The bits of ``npu_data`` and ``det_data`` are not in index order along the
edge. The pin placer chose their order, with at least 0.096 um (two M4
tracks) between pins, so the top must connect them by name from the LEF. The
NPU control pins stand between y 97.16 and 98.12 (``npu_ready``,
``npu_sof``, ``npu_valid``, ``npu_eof``), and ``det_last``, ``det_ready``
and ``det_valid`` at the top of their band (y 100.52, 100.62 and 100.72).
On the north edge ``ring_out`` stands at x 20.84 and the other six ring pins
between x 79.02 and 79.50. ``core_clk`` enters below the middle of the merge
channel (x 146.05 to 216.05 um).

Orientation
~~~~~~~~~~~

Both copies may stand in R0. The second copy may instead be flipped north to
south (MX), which the LEF allows (``SYMMETRY X``). Its supply straps then
keep their places, and only its origin must lie 0.024 um (half an M4 pitch)
off the first copy's in y, or the M4 pins fall between tracks. It must not be
mirrored east to west (MY or R180). That puts VSS on the other side of VDD
within each pair of straps, so no M9 grid of one pattern can join both
copies, and it takes the M5 pins off their tracks. The NPU pins are on the
west edge in both allowed orientations, so each copy stands east of its
cluster. Note that the NPU band lies in the upper half of the west edge, so
in MX it spans y 1.52 to 94.93 um.

Keep-out
~~~~~~~~

The top must leave the whole outline free of its cells and of its wires and
vias on M1 to M7, which the LEF closes. On M8 it must keep off the block's
18 straps, which the LEF lists as obstructions, and on M9 the block's straps
are pins of the top's own supply nets. The block needs no halo beyond its
outline, since its own cells stop at the core, 2.16 um inside it, and only
the pin stubs on M4 and M5 cross that margin.

Supplies
--------

The supply pins are the block's M9 straps, 1.6 um wide at a pitch of
21.6 um (``flow/pdn.tcl``), running from y 2.151 to 187.929 um. Each pair
has VSS 1.2 um west of VDD. The left edges of the VDD straps stand at x =
9.56 + 21.6 k um and those of VSS at x = 6.76 + 21.6 k um, for k = 0 to 16.
The top joins them with straps of its own on M9 over the same places, and
must feed all 17 straps of each net, as sign-off did.

Static IR drop is limited to 2% of the supply on each rail, for the block
and the top together (``doc/plan.rst``, *Power and IR drop*). Sign-off
measured it inside the block with ideal supplies on every strap, at the
workload's power at TT (0.70 V):

======  ===================  ==================  ==========  ===============
net     block's drop         worst point (um)    limit       left to the top
======  ===================  ==================  ==========  ===============
VDD     1.23% (8.6 mV)       x 230.3, y 139.6    2% (14 mV)  0.77% (5.4 mV)
VSS     0.94% (6.6 mV)       x 103.7, y 19.4     2% (14 mV)  1.06% (7.4 mV)
======  ===================  ==================  ==========  ===============

Both worst points are clock buffers. The VDD point lies in the channel
west of record bank 3, and the VSS point in the channel between run buffers
B0 and A1, near the south edge (``build/signoff/detpost/ir``). The top's
grid must therefore bring each strap of a copy within 5.4 mV of the supply
on VDD and 7.4 mV on VSS at 96.5 mW a copy, which is itself an estimate
(see *Power*).

Clocks
------

``core_clk`` runs at 673 ps (1.485 GHz) and ``ring_clk`` at 10 ns, and the
two are asynchronous. The block crosses between them by itself
(``doc/interface.rst``, *Register ring*). ``ring_clk`` may stop while no
command, ring reset or transfer is in progress (``busy`` 0), and the core
runs on without it. In shift mode both clocks run at
5 ns (200 MHz).

The clock report (``make clock-report`` on the layout of 1.2 in the make
signoff of 15:11 to 17:46, with the route check's SPEF at both corners)
gives the late clock arrival at the registers from the block's clock pins.
It includes the 5% derate and the specification's BUFx4 driver at the
clock port. The three new flip-flops moved no figure by more than 0.1 ps
from those of 1.0 and 1.1.

==========  ============  ==========================  ==========================
clock       sinks         SS: min, mean, max (ps)     FF: min, mean, max (ps)
==========  ============  ==========================  ==========================
core_clk    18,507 flops  334.5, 360.1, 375.4         201.7, 211.2, 229.7
core_clk    14 memories   113.3, 271.7, 403.9         65.7, 164.2, 253.3
ring_clk    866 flops     204.6, 210.4, 216.2         117.7, 123.8, 130.5
==========  ============  ==========================  ==========================

The port budgets count from the mean arrival at the registers, midway
between early and late. The sign-off run of 00:33 measured it at 338.7 ps
(SS) and 200.6 ps (FF) for core_clk, and 194.5 ps and 115.4 ps for
ring_clk. The top must balance its tree so that the registers that drive
and capture the block's ports see their clock at that mean arrival at each
corner. The margins left at the ports (below) bound how far the top may
miss it. The port registers themselves lie within 18.2 ps of the mean at
SS. The Liberty views carry the earliest and the latest arrival on each
clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``), not the
mean, so a tree builder that reads them must be given the mean instead.

Ports
-----

Every input is specified with a BUFx4_ASAP7_75t_L driver, every output with
a 5 fF load, and each budget is the part of the cycle taken outside the
block, counted from the mean clock arrival.

============================  ========  ======================  ======================
ports                         clock     func: max, min (ps)     shift: max, min (ps)
============================  ========  ======================  ======================
NPU inputs                    core_clk  270, 0                  2000, 0
``npu_ready``                 core_clk  270, 0                  2000, 0
``det_ready``                 core_clk  340, 0                  2000, 0
detection outputs             core_clk  340, 0                  2000, 0
ring inputs                   ring_clk  5000, 0                 2000, 0
``ring_out``                  ring_clk  5000, 0                 2000, 0
``scan_in``, ``scan_out``     chain's   wire held to 673 ps     2000, 0
``core_rst_n``                none      wire held to 673 ps     wire held to 673 ps
``scan_en``                   \-        held at 0               held at 1
============================  ========  ======================  ======================

Chains 0 to 14 and their ports count from core_clk, chain 15 from ring_clk.
No path runs from an input port to an output port inside the block, and
``npu_ready``, ``det_valid``, ``det_last``, ``det_data`` and ``ring_out``
come straight from flip-flops.

With these budgets used exactly, the views leave the following on the
block's side (``make check-model`` on the views of 1.2 in the make signoff
of 15:11 to 17:46, view figures). Setup binds at SS and hold at FF.

====================  ==============  ==============  ==========================
ports                 setup, SS (ps)  hold, FF (ps)   clock to output, SS / FF
====================  ==============  ==============  ==========================
NPU inputs            62.8            42.1            \-
``npu_ready``         \-              \-              556.3 / 280.2 ps
``det_ready``         41.9            33.1            \-
detection outputs     \-              \-              558.5 / 247.2 ps
ring inputs           4114.2          45.7            \-
``ring_out``          \-              \-              356.5 / 171.8 ps
====================  ==============  ==============  ==========================

Clock to output is given late at SS and early at FF, from the edge at the
block's clock pin. The handshake rules at each port are those of
*detpost interface*, in these sections:

* *Ports*, for a transfer on a valid/ready port, which takes place at a
  rising edge with both high.
* *NPU ingress*, *Frames*, for when ``npu_ready`` falls and rises. A frame
  never sees back-pressure.
* *Output records*, for the order of records and the ``first`` flag.
* *Register ring*, for the one command taken on each ``ring_clk`` edge and
  the priority among them.

Resets
------

Either domain may be reset alone. Its clock must run during the reset,
since every register resets synchronously and every clock gate opens during
its domain's reset. *detpost interface* gives the full rules under *Core
reset* and *Ring reset*.

==========  ===============================  ===============================  ==================================
domain      entry                            exit                             first acceptance
==========  ===============================  ===============================  ==================================
core        ``core_rst_n`` low, the core     ``core_rst_n`` high, the core    ``npu_ready`` rises on the third
            in reset from the second         out of reset from the second     edge that samples ``core_rst_n``
            ``core_clk`` edge that samples   edge that samples it high        high (the fourth if the rise
            it low                                                            resolves late), and a beat with
                                                                              ``npu_sof`` is taken on the next
ring        ``ring_rst_n`` low at a          ``ring_rst_n`` high at a         a command is taken on the first
            ``ring_clk`` edge                ``ring_clk`` edge                edge with ``ring_rst_n`` high
==========  ===============================  ===============================  ==================================

After power-up the ring must be reset, with ``ring_clk`` running, before
``core_rst_n`` rises: a ring that was never reset can hold a random
``req``, which the core takes as a pending transfer of a random hold
register, and a later ring reset leaves the staging copy as it is.

``core_rst_n`` must stay low for at least two ``core_clk`` periods, which
resets the whole block also where the pulse holds only two edges. In the
1.634 GHz grade the clock gates take the reset from a synchronizer of
their own, and either chain may resolve the fall or the rise one edge
apart from the other; two periods (1.224 ns) low is the least that always
leaves both chains an edge in common. The SoC must keep glitches and pulses shorter than that off
``core_rst_n`` (filter or stretch them): a short pulse that only the
logic's chain resolves resets the free-clock registers and leaves the
configuration, egress and state machines of an idle core as they were
(``make reset-sync``, test ``short_pulse_logic_only``). ``npu_ready`` and
``det_valid`` fall on the edge after the core enters reset, and the first
record after the reset has ``first`` set. A core reset leaves the ring as it
was, and a ring reset leaves the staging and active configuration as they
were. In the four-state reset simulation (``runs/reset_check_det_last.rst``)
the bench raises ``core_rst_n`` after core edge 8, and ``npu_ready`` rises
on edge 11, the third edge that samples it high.

Scan
----

Full scan has 16 chains, stitched by placement in release 1.0, and each
new flip-flop of release 1.2 ends a chain (the ECO's own chain report in
the make signoff of 15:11 to 17:46). Each chain shifts on its own clock,
and the clock gates pass the clock while ``scan_en`` is high. ``scan_en``
reaches the 19,373 scan enables through a tree of 45 branch and 629 leaf
buffers.

=============================================  ========  =============  ========
chains                                         clock     flip-flops     inverts
=============================================  ========  =============  ========
0, 2, 3, 5, 6, 7, 8, 9, 11, 12, 13 and 14      core_clk  1,234 each     no
1, 4 and 10                                    core_clk  1,233 each     yes
15                                             ring_clk  866            no
=============================================  ========  =============  ========

In release 1.1 chains 7 and 13 held 1,233 flip-flops and inverted, and
chain 15 held 865 and inverted. The new flip-flops end them:
``u_ctrl.active_any_class$_DFFE_PP_`` chain 7,
``u_ring.stage_any_class$_DFFE_PP_`` chain 13 and
``u_ring.hold_any_class$_DFFE_PP_`` chain 15.

The scan ports stand on the south edge west of the clock pin, at the x
positions below, and ``scan_en`` at x 52.092 um. They are not on a regular
pitch.

=====  =================  =================
chain  ``scan_in`` (um)   ``scan_out`` (um)
=====  =================  =================
0      9.036              10.476
1      11.916             13.356
2      14.796             16.188
3      17.628             19.068
4      20.508             21.948
5      23.388             24.828
6      26.268             27.708
7      29.148             30.588
8      32.028             33.420
9      34.860             36.300
10     37.740             39.180
11     40.620             42.060
12     43.500             44.940
13     46.380             47.820
14     49.212             50.652
15     6.156              7.596
=====  =================  =================

The scan shift check passed all 16 chains with the 19,373 flip-flops of
release 1.2 in their listed order (``make scan-shift`` on the ECO's layout
in the make signoff of 15:11 to 17:46), as it did with the 19,370 of
1.0 in the make signoff of 01:03. In
functional mode ``scan_en`` must be held low and ``scan_out`` carries no
defined value.

Clock gating and power
----------------------

A root gate near the clock entry stops almost the whole core tree whenever
no frame, beat, record or configuration copy is in hand. A leaf gate tapped
ahead of it clocks the 390 or so flip-flops of the input register when a beat
is accepted, and unit gates below the root stop the sorter, the merge
network, the decoder and NMS outside their phases. The ring has a gate of
its own. Only the synchronizers, the acceptance flip-flops and the gates'
enables stay on the free clock. The enables are listed in
``doc/microarchitecture.rst`` (*Clocks and resets*).

Between frames all six gates are closed. Only the ungated stems of the two
trees and 13 flip-flops on the free clocks (the synchronizers and the
ingress control) keep switching, and no data net toggles
(``runs/idle_power_wires.rst``).

===========================================  ==========  ===========================================
figure                                       value       run
===========================================  ==========  ===========================================
total power, workload at TT                  96.53 mW    sign-off of 1.2 (make signoff of 15:11)
memories, workload (estimate)                75.70 mW    sign-off of 1.2 (make signoff of 15:11)
standard cells, full load                    35.317 mW   ``make idle-power`` with the routed wires
standard cells, idle with ring_clk running   0.397 mW    ``make idle-power`` with the routed wires
idle against full load (limit 15%)           1.1%        ``make idle-power`` with the routed wires
memories, idle (leakage, estimate)           1.80 mW     ``make idle-power`` with the routed wires
===========================================  ==========  ===========================================

The idle-power figures were taken at TT on the routed netlist with the
route check's SPEF, over a full-load window of 45.2 us and an idle window of
21.0 us of the workload test, by ``make idle-power`` on the layout of 1.2
in the make signoff of 15:11 to 17:46 (35.308 and 0.395 mW on the
layout of 1.0, 35.311 and 0.397 mW on that of 1.1, in the same make). The
workload runs with ``nms_any_class`` at 0. The top should budget about
97 mW a copy at full load and about 2.2 mW idle, and note that most of both
is the memories' estimate.

Open points
-----------

* Memory timing and power rest on typical-only views, as above.
* The sign-off's check of the final netlist of 1.2 against its RTL proved
  all but 369 of its 60,961 compare points in its run of the make signoff
  of 15:11, the decoder's area products among them (369 in the 1.0 run and
  232 in the 1.1 run of the same make signoff; the count moves from run to
  run). Those points rest on 64 random runs of 20,000 cycles, which found
  no difference. The project's own equivalence step proved the routed
  netlist of 1.2 equal to the patched RTL with no open point (``make
  equivalence-eco2`` in the same make signoff), and that of 1.0 equal to
  its RTL (``make equivalence`` in the CI run of ``89b8dfb``). The
  sign-off proved the netlist of 1.2 equal to its reference netlist with no
  undecided point. All equivalence checks held ``scan_en`` at 0 and left
  the scan outputs out.
* The kit's DRC deck ran on 152 of the die's 760 windows, and its markers
  in 14 rules that stock blocks also break (93,247 of them) were not
  judged.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to every
  cell pin and port and found no open or short, but no device was
  extracted.
* The kit has no antenna rules, so the block's pins carry no antenna
  figures in the LEF.
* The views hold the functional mode only. Shift-mode timing at the top
  needs the netlist, the SPEF and ``detpost_shift.sdc``.

Release 1.4
-----------

``detpost_1634_eco1`` takes the place of ``detpost_1634``. Its LEF is byte
for byte that of 1.3, and pins, pin order, outline, placement and every
metal and via layer are unchanged (the sign-off's frozen check). What the top
sees change:

* The GDS holds RVT implants for 73,553 cells and fewer SLVT implants.
* The Liberty views: core_clk's minimum period is 600.4 ps at SS and
  425.2 ps at FF (1.3: 595.3 and 408.8 ps), and the cells' leakage at SS is
  1.04 mW against 2.75 mW.
* The netlist names RVT masters, so the top's timing and power runs must read
  the kit's RVT Liberty as well.

Release 1.5
-----------

``detpost_eco3`` takes the place of release 1.2's layout and
``detpost_1634_eco2`` that of release 1.4. Each is its predecessor with
109 and 98 cells added in free sites and 155 and 152 nets routed again;
no cell moved or was removed, and pins, pin order, outline and clock tree
are unchanged (the sign-off's frozen check). The LEF of 1.5 at 1.485 GHz is
byte for byte that of 1.2 (``make views-1.5`` against ``make views``). What
the top sees change:

* A core reset keeps a pending configuration transfer
  (``doc/interface.rst``, *Core reset*). Software written for the earlier
  releases, which had to write the ring again after a core reset, still
  works.
* The Liberty views: core_clk's minimum period is 662.7 ps at SS and
  462.4 ps at FF for 1.5 at 1.485 GHz (1.2: 662.7 and 462.2 ps), and
  605.4 ps and 425.3 ps for the grade (1.4: 600.4 and 425.2 ps).
* Scan chain 4 of 1.5 at 1.485 GHz and chain 13 of the grade end with the
  new flip-flop ``keep``, one flip-flop longer, and the chain's output is
  no longer inverted against its input.
