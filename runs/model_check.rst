Timing views against flat timing
================================

The sign-off command times the block flat and never reads its Liberty views,
so a view that misstates the block would reach the top level unnoticed.
``make check-model`` now holds each view against flat timing of the same
routed layout. We ran it at 23:46 on the views that ``make views`` built at
23:45 from the layout of 20:35 (``5_route.odb`` after the hold ECO), once on
the views as built and once more with a bad fast view in their place. The
make signoff of 01:03 ran it again on the merge-channel layout
(*Merge-channel layout*, below).

How the check works
-------------------

For each corner the routed netlist is timed with that corner's SPEF, one
corner in the session, and then a top that holds the view as its only cell
is timed with the same constraints. Both runs get the port budgets (270 ps
for the NPU ports, 340 ps for the detection ports and 5 ns for the ring,
after the mean clock arrival at the registers), the BUFx4 driver and the
5 fF load, 20 and 8 ps of uncertainty and the 5% derates. The mean arrival
is measured in the flat run and handed to the model run.

Each input is compared by its setup and hold slack and each output by its
late and early clock-to-output time, port by port. A figure may differ by
5 ps, the hold margin that the routed ECO keeps. The view's minimum period
of each clock must lie between the flat minimum period with the credit for
the common clock path and the one without it (less and more 5 ps), since a
view cannot know which clock paths its registers share.

Views as built
--------------

Every port figure of both views came within 1.9 ps of flat timing::

    ring  input  setup      5      4150.2      4150.0       1.9  ring_rst_n
    model_check: PASS corner ss
    ring  input  setup      5      4523.9      4523.9       1.9  ring_rst_n
    model_check: PASS corner ff

=======================  ==============  =======  ========  ==============  =======  ========
worst figure (ps)        SS flat         SS view  max diff  FF flat         FF view  max diff
=======================  ==============  =======  ========  ==============  =======  ========
NPU inputs, setup        90.3            89.5     1.2       227.2           226.8    0.8
NPU inputs, hold         83.0            83.4     0.6       31.4            31.7     0.4
npu_ready, late          542.8           542.9    0.1       306.4           306.7    0.2
npu_ready, early         472.4           472.0    0.4       268.8           268.7    0.1
det_ready, setup         41.3            40.9     0.4       165.5           165.3    0.2
det_ready, hold          106.6           106.9    0.3       52.9            53.1     0.2
det outputs, late        524.3           524.9    0.9       290.2           290.5    0.4
det outputs, early       392.9           392.5    0.4       224.5           224.5    0.3
ring inputs, setup       4150.2          4150.0   1.9       4523.9          4523.9   1.9
ring inputs, hold        53.8            53.9     1.4       23.0            23.8     1.3
ring_out, late           413.2           413.2    0.0       228.0           228.1    0.0
ring_out, early          352.7           352.6    0.1       199.1           199.1    0.0
core_clk minimum period  662.5 to 699.8  696.4    \-        482.9 to 488.9  482.9    \-
ring_clk minimum period  685.9 to 702.6  685.9    \-        379.1 to 388.7  379.1    \-
=======================  ==============  =======  ========  ==============  =======  ========

Clock-to-output comes out 43 to 45% shorter at FF than at SS.
The mean clock arrival measured flat was 296.6 ps (core_clk) and 198.5 ps
(ring_clk) at SS, and 174.8 and 120.2 ps at FF.

A first version of the check set the derates in the flat run only. It then
failed the SS view at every output by 18 to 26 ps, 5% of the clock-to-output
time, while the inputs agreed. The views carry their delay arcs without
derate and their setup and hold with the block's own, so the top must derate
the block's cell as any other. Both runs now set the derates.

Bad fast view
-------------

The bad view was written in one session with both corners loaded, as the
stock abstract step does (``write_timing_model -scene ff``)::

    make check-model MODEL_FF_LIB=/tmp/detpost_bad_view/detpost_ff.lib

Its port figures equalled those of the good view, and only the minimum
periods kept the slow corner's values (696.4 and 685.9 ps where the fast view
has 482.9 and 379.1 ps). The check failed on those::

    model_check: core_clk minimum period 696.4 ps in the model, 482.9 to 488.9 ps flat, outside, over the 673 ps period
    model_check: ring_clk minimum period 685.9 ps in the model, 379.1 to 388.7 ps flat, outside
    model_check: FAIL 2 figures of corner ff lie more than 5 ps off flat timing

It also failed as it should on a missing view, a missing netlist and a view
cut short, whose Liberty the reader refused. A view written from the committed
constraints with the driving cell kept came out equal to the good SS view
within 0.01 ps and passed, so the router's model writer does not count the
port driver. The views are still written without it, and ``flow/views.tcl``
stops if any input has a driven transition.

Merge-channel layout
--------------------

The make signoff of 01:03 from a clean checkout of ``f3817c2`` (sign-off run
of 00:33) built the new layout, wrote its views at 00:18 and ran the check at
00:33 as part of ``make checks``, ahead of the sign-off run. Both corners
passed::

    npu   input  setup    387        63.7        62.8       3.5  npu_eof
    model_check: core_clk minimum period 693.8 ps in the model, 662.7 to 707.9 ps flat, over the 673 ps period
    model_check: PASS corner ss
    npu   input  setup    387       210.6       209.6       3.4  npu_eof
    model_check: PASS corner ff

=======================  ==============  =======  ========  ==============  =======  ========
worst figure (ps)        SS flat         SS view  max diff  FF flat         FF view  max diff
=======================  ==============  =======  ========  ==============  =======  ========
NPU inputs, setup        63.7            62.8     3.5       210.6           209.6    3.4
NPU inputs, hold         96.0            96.9     2.5       43.4            44.1     2.4
npu_ready, late          573.8           573.8    0.0       322.0           322.5    0.4
npu_ready, early         496.9           496.6    0.2       285.4           285.4    0.0
det_ready, setup         42.3            41.9     0.4       172.7           172.4    0.3
det_ready, hold          76.8            77.2     0.4       32.8            33.1     0.3
det outputs, late        557.9           558.5    0.7       313.3           313.5    0.4
det outputs, early       422.9           422.5    0.5       247.2           247.2    0.3
ring inputs, setup       4114.2          4114.1   0.1       4504.5          4504.5   0.1
ring inputs, hold        83.6            83.6     0.1       38.5            38.5     0.0
ring_out, late           356.1           356.5    0.3       198.1           198.4    0.3
ring_out, early          305.4           305.4    0.0       171.9           171.8    0.1
core_clk minimum period  662.7 to 707.9  693.8    \-        462.3 to 473.6  462.3    \-
ring_clk minimum period  957.1 to 967.6  957.1    \-        521.4 to 527.4  521.4    \-
=======================  ==============  =======  ========  ==============  =======  ========

The largest difference is now 3.5 ps, at the setup of ``npu_eof`` (1.9 ps at
``ring_rst_n`` in the run of 23:46), still inside the 5 ps tolerance. The
mean clock arrival measured flat was 326.3 ps (core_clk) and 172.5 ps
(ring_clk) at SS, and 193.2 and 106.3 ps at FF.

The SS view's core_clk minimum period came down from 696.4 to 693.8 ps, and
flat timing with the common-path credit needs 662.7 ps. The ring_clk
minimum period rose from 685.9 to 957.1 ps at SS and from 379.1 to 521.4 ps
at FF, in the view and flat alike. That is still less than a tenth of the
10 ns period. The check's logs do not name the path that sets it.

The views' own logs (``build/views/run``) show the same routed block. Each
corner's session timed it with the functional constraints less the driving
cells before writing its view, at SS with +10.3 ps setup and +17.9 ps hold,
and at FF with +164.5 ps setup and +8.7 ps hold. Each session extracted
113,547 nets, and the SDC of each mode carries 413 driving cells. In both
sessions the router's model writer warned that it leaves out path
exceptions given with ``-through`` or ``-to``, so a view may be tighter
than the block on such paths. The port figures above show no such
difference.

Open
----

* Closed in release 1.1: the SS view gave core_clk a minimum period of
  693.8 ps in the make signoff of 01:03, 20.8 ps over the period, where
  flat timing needs 662.7 ps (696.4 and 662.5 ps in the run of 23:46). The
  view took that figure from the enable of the root clock gate, not from a
  missing credit on the register paths (``eco1_timing.rst``). After the
  timing ECO the check gives, on the views of the ECO's layout::

      model_check: core_clk minimum period 662.7 ps in the model, 662.7 to 707.9 ps flat
      model_check: core_clk minimum period 462.3 ps in the model, 462.3 to 473.6 ps flat

  at SS and FF, and every port figure within 3.5 ps of flat timing.
* The scan ports, ``scan_en`` and ``core_rst_n`` are not compared, and the
  views hold the functional mode only.
* The small top has no wires, and pin capacitance enters only through the
  driver's delay. There is no TT view.

Period bound
------------

After release 1.1 the check can also hold each view's minimum period to
the clock's period: with ``MODEL_PERIOD_BOUND=1`` a view over it fails, and
``make signoff`` sets that for the ECO's views (release 1.0's views, which
give 693.8 ps at SS, are checked without it). We ran it at 10:05 on the
views of both layouts in the main build::

    make check-model CHECKS=build/checks/bound_eco MODEL_VIEWS=build/views MODEL_PERIOD_BOUND=1
    model_check: core_clk minimum period 662.7 ps in the model, 662.7 to 707.9 ps flat
    model_check: PASS corner ss
    model_check: PASS corner ff

    make check-model CHECKS=build/checks/bound_base MODEL_VIEWS=build/views_1.0 MODEL_PERIOD_BOUND=1
    model_check: core_clk minimum period 693.8 ps in the model, 662.7 to 707.9 ps flat, over the 673 ps period
    model_check: FAIL 1 figures of corner ss lie more than 5 ps off flat timing or over a clock's period

The first exited with 0 and the second with 2. The release runs of 1.1
predate this bound; their check passed on the same 662.7 ps.
