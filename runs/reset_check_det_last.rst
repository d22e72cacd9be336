Reset check: det_last unknown after reset
=========================================

The four-state reset simulation (``make reset-check``) starts the block
from unknown values, holds both resets low for a few cycles with both
clocks running, and checks every control output on every cycle after.
Its first run failed on the RTL and on both netlists::

    reset_check: FAIL det_last unknown on 2987 checked cycles from cycle 14

The egress output register loaded ``{det_last, det_data}`` from the FIFO
whenever the output was free, also from entries never written, and had
no reset. ``det_valid`` qualified the data, but ``det_last`` is a control
output of its own. It now resets and loads ``~empty & last``, and the
check passes on the RTL for seeds 1 and 2, with ``npu_ready`` high from
core cycle 12 (reset released after cycle 8). The check counts cycles at
falling edges of ``core_clk`` and counts the clock's first transition, at
time zero, as one of them: ``core_rst_n`` rises after rising edge 8, and
cycle 12 is the sample taken after rising edge 11, on which ``npu_ready``
rises.

The check was seen to fail on two planted faults: with the reset of
``det_valid`` removed (``det_valid unknown ... from cycle 14``) and with
the reset of the ring chain removed (``ring_out unknown ... from cycle
5``).
