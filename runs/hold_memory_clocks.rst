Hold at the memories and the scan inputs
========================================

The first routed run (``first_route.rst``) seemed to miss hold by 25 ps at the
memories' write-data pins. That figure came from a route check that timed the
layout with no wires. On the extracted SPEF, functional hold was met, and the
sign-off run found the real hold miss at the scan inputs in shift mode. Four
changes were made, and the run of 18:59 took them all.

Route check
-----------

``flow/check_route.tcl`` now extracts the routes, writes the SPEF and reads it
back for each corner before it reads the constraints. The order matters because
the port budgets count from the registers' mean clock arrival. Read before the
SPEF, the reference pin was picked on a layout with no wires, and the check
showed -15.8 ps on ``det_ready`` where the same paths missed by 3.5 ps.

Memory clocks
-------------

The 14 memories hung on the nearest leaf of the register tree, up to 93 um
from the leaf buffer, and were clocked about 60 ps after the flip-flops that
write them. Hold repair then added chains of up to nine buffers in front of the
memory pins, which cost setup at the slow corner (``addr_in`` missed by 19.5
ps). ``flow/post_cts.tcl`` now gives each memory a clock buffer of its own,
placed beside the driver of the nearest branch of its gated tree, so that the
branch keeps its balance and the buffer drives the long wire alone.

A first version placed the buffer beside the memory and stretched the branch to
it, by up to 127 um on a third-level branch, which loads every register below
that branch. It was replaced after one run. The two were not compared on equal
terms, since the route check still read the constraints ahead of the SPEF then.

Clock arrival at the memories in the run of 18:59, against the mean register
arrival (fast corner, 194 ps):

=======================  ==============  ============
memories                 arrival (ps)    against mean
=======================  ==============  ============
run buffers, columns 0   90 and 117      -104, -77
run buffers, columns 1   163 and 188     -31, -6
run buffers, columns 2   185 and 190     -9, -5
run buffers, columns 3   222 and 216     +28, +22
kept store halves        213 and 248     +18, +54
record store banks 0-3   215, 238, 237,  +20, +44, +43,
                         166             -28
=======================  ==============  ============

The south row now sits at or ahead of the mean. The kept store and record banks
1 and 2 stand 90 to 111 um from any branch driver and are still up to 54 ps
late, so hold repair still pads their inputs.

Hold margin at the memories
---------------------------

The memories' model asks 50 ps of hold, and the extracted wires took up to 4
ps from what repair had kept on global-route estimates. The flow sets a hold
uncertainty of 25 ps on the memory clock pins (``MEMORY_HOLD_UNCERTAINTY`` in
``flow/config.mk``), 17 ps above the constraints, for the repair after the tree
and after global routing. Sign-off reads the constraints alone.

Scan inputs
-----------

The sign-off run on the first layout failed shift-mode hold and the port
buffer rule on the scan inputs::

    fail hold/shift/SS: -0.058992 ns (at least 0), scan_in[4] to u_merge.lane_data[3][56]$_DFF_P_/SI
    fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...

The functional constraints made hold from the scan inputs a false path, so the
flow never padded the first flip-flop of a chain. With ``flow_scan_free`` set,
the core scan inputs now count from the mean clock arrival as in shift mode,
and their hold is repaired. The stitch puts a buffer beside each scan input
pin. A first try added the shift-mode delay as a second minimum delay, which
the timer kept beside the old one at the ideal edge, and repair after the tree
started from -350 ps. That run was stopped at global routing.

Hold ECO
--------

``flow/eco_hold.tcl`` runs after detailed routing as a stage of its own
(``5_route.odb`` from ``5_3_fillcell.odb``). It reads the SPEF of the routes
for each corner and the functional constraints with scan free. Where hold is
missed it repairs it to a 5 ps margin, sizes away small setup misses, buffers
any end that repair left, places the cells, removes the wires of the nets that
were changed or moved, and routes them again. Where timing is met it writes the
database unchanged.

On the first layout, with 40 ps of hold uncertainty forced on the memory clock
pins to make it work, it went from -25.8 ps to +4.6 ps with 1,599 buffers and
3,399 nets routed again, no DRC violation, in under a minute. Tried on the
database of the run of 18:45, it sized one gate on ``det_ready`` and took setup
from -3.5 to +3.1 ps. In the run of 18:59 it had nothing to do.

Results
-------

All figures are extracted, at both corners, with the functional constraints
(``make check-route``).

===========================  =================  =================
figure                       first routed run   run of 18:59
===========================  =================  =================
setup WNS                    -29.2 ps           +3.7 ps
setup TNS                    -569 ps            0
hold WNS                     +6.2 ps            +8.7 ps
hold buffers after the tree  13,113             14,291
hold buffers after global    2,342              3,144
routing
router DRC                   0                  0
overflow after global route  1,834              1,257
===========================  =================  =================

The hold buffers went up, not down, with the 17 ps margin on about 3,500
memory inputs and the padded scan inputs. A lower memory margin, or the HB
delay cells (barred by the ``*xp*`` pattern), would bring them down and were not
tried. Shift-mode timing and the port buffers were checked only by the
sign-off slice run on the final layout.
