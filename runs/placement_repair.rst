Setup repair at placement
=========================

Placed timing must come within 5% of the period (33.7 ps of 673 ps) at the
slow corner, with the scan flip-flops, the clock gates, the 5% derates and the
clock uncertainty in place and the clocks still ideal. ``make timing-placed``
reports it on ``3_place.odb``.

The placement stage of the first routed run repaired only slew and load, and
placed setup was far out::

    worst slack max -167.34
    tns max -5775.94

A new hook before detailed placement (``flow/place_repair.tcl``) runs setup
repair on the placement estimates and then the SLVT swap of the merge loop, so
that the swap spends its share on what repair could not mend. That step of the
flow does not apply the list of barred cells by itself, so the hook applies it
first. Otherwise repair would have been free to choose SLVT and the weak cells.
The repair took under a minute, and the SLVT share stayed at 0.3%.

=====================  ===============  ===============  ===============
placed timing (SS)     first run        run of 18:36     run of 18:59
=====================  ===============  ===============  ===============
WNS                    -167.3 ps        -20.0 ps         -16.5 ps
TNS                    -5,776 ps        -156 ps          -174 ps
failing endpoints      184              27               34
=====================  ===============  ===============  ===============

The later runs already had the new ingress counters in the RTL. The ingress
``dropped`` counters, which led the list before (-167 to -100 ps), were gone
from it. The worst paths left, and what they need:

* ``u_decode.u_area`` and ``u_decode.u_axis_x`` partial products (-20.0 ps
  in the run of 18:36, -16.5 ps in that of 18:59): a register bit such as
  ``area_16[0]`` fans out to 11 and then 15 partial products, and four full
  adders and the final sum follow in one cycle. This needs RTL: a copy of the
  operand register for each half of the array, or the carry-save sum registered
  before the final adder.
* ``u_nms.g_main[2].u_iou.limit_q`` and ``match_q`` (-9.6 to -0.6 ps): the
  IoU compare. Placement can close these, and they met after routing.
* ``u_egress.det_data`` from ``det_ready`` (met at placement, -3.5 ps after
  routing before the ECO sized one gate): ``det_ready`` reaches every output
  register through four inverters and a complex gate. With 340 ps of the
  period outside the block this is tight by construction, and the RTL should
  register the ready or take the load off it (the control change in progress).

The egress region was not changed, and whether it helps these paths was not
tried. Placed timing was taken on the RTL in the checkout at the time of each
run, which was still changing.
