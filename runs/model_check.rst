Timing views against flat timing
================================

The sign-off command times the block flat and never reads its Liberty views,
so a view that misstates the block would reach the top level unnoticed.
``make check-model`` now holds each view against flat timing of the same
routed layout. We ran it at 23:46 on the views that ``make views`` built at
23:45 from the layout of 20:35 (``5_route.odb`` after the hold ECO), once on
the views as built and once more with a bad fast view in their place.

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

Open
----

* The SS view gives core_clk a minimum period of 696.4 ps, 23.4 ps over the
  period, where flat timing needs 662.5 ps. A top timed with this view
  reports a minimum-period violation at the block's clock pin, which flat
  timing does not confirm.
* The scan ports, ``scan_en`` and ``core_rst_n`` are not compared, and the
  views hold the functional mode only.
* The small top has no wires, and pin capacitance enters only through the
  driver's delay. There is no TT view.
