# Release 1.1: the timing ECO on the routed layout of release 1.0. The limits
# are the locked ones of detpost, unchanged.
include = ["signoff/detpost.limits.toml", "signoff/detpost.common.toml", "signoff/detpost.sources.toml"]
name = "detpost_eco1"

[files]
synth = "build/synth/detpost.v"
def = "build/flow/results/asap7/detpost/eco1/6_final.def"
gds = "build/flow/results/asap7/detpost/eco1/6_final.gds"

# The ECO changes only the threshold flavour of cells in place, on the paths
# into the root clock gate's enable (runs/eco1_timing.rst).
[frozen]
start = "build/flow/results/asap7/detpost/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
reason = "release 1.1 is a timing ECO on the routed layout of release 1.0"

# TARGETS OF THE ECO
# Those whose figure the sign-off reports: setup and hold in both modes at
# every corner, and the static drop. The view's minimum period, the SLVT share
# and the idle power are the project's own checks (make signoff).
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "ir_drop_pct"
max = 2.0

# FAULTS
# The own checks of detpost.toml, each run on a damaged copy of the ECO's
# own input.
[[fault]]
name = "slvt_half_swapped"
build = "python3 tests/faults/slvt_swap.py build/flow/detpost_eco1_routed.def"
command = "make slvt-share SLVT_DESIGN=build/flow/detpost_eco1_routed.def"
says = "slvt_share: FAIL SLVT share"
needs = ["build/flow/detpost_eco1_routed.def"]

[[fault]]
name = "clock_leaf_cut"
build = "python3 tests/faults/cut_clock_leaf.py build/flow/detpost_eco1_routed.def"
command = "make clock-report CHECKS=build/checks/eco1 CLOCK_DESIGN=build/flow/detpost_eco1_routed.def"
says = "clock_report: FAIL 1 clock problems at corner slow"
needs = ["build/flow/detpost_eco1_routed.def"]

[[fault]]
name = "scan_in_on_data"
build = "python3 tests/faults/scan_si_on_d.py build/checks/eco1/scan/detpost_stitched.v"
command = "make scan-shift CHECKS=build/checks/eco1 SCAN_NETLIST=build/checks/eco1/scan/detpost_stitched.v"
says = "scan_shift: FAIL SCAN FAIL 1 of 16 chains"
needs = ["build/checks/eco1/scan/detpost_stitched.v"]

[[fault]]
name = "power_half_spef"
build = "python3 tests/faults/spef_half.py build/flow/eco1_check_route.spef"
command = "make idle-power CHECKS=build/checks/eco1 POWER_SPEF=build/flow/eco1_check_route.spef"
says = "window_power: FAIL parasitics annotate only"
needs = ["build/checks/eco1/scan/detpost_stitched.v", "build/flow/eco1_check_route.spef"]
release = true

# The routed DEF is taken as it stands, because its rule would start the
# layout flow in a copy that holds no earlier stages.
[[fault]]
name = "floorplan_pin_west"
build = "python3 tests/faults/pin_west.py build/flow/detpost_eco1_routed.def"
command = "make check-floorplan FLOORPLAN_DEF=build/flow/detpost_eco1_routed.def -o build/flow/detpost_eco1_routed.def"
says = "FAIL  pin det_valid is on the east edge"
needs = ["build/flow/detpost_eco1_routed.def"]

[[fault]]
name = "reset_det_valid_dropped"
build = "python3 tests/faults/reset_drop.py"
command = "make reset-check"
says = "reset_check: det_valid unknown on"

# The views of release 1.0 in the place of the ECO's: each agrees with flat
# timing of its own layout, but its minimum period of core_clk is over the
# clock's period.
[[fault]]
name = "model_period_over"
build = "python3 tests/faults/views_replaced.py build/views_1.0 build/views_1.1"
command = "make check-model MODEL_VIEWS=build/views_1.1 MODEL_PERIOD_BOUND=1"
says = "over the 673 ps period"
needs = ["build/views_1.0/detpost_ss.lib", "build/views_1.0/detpost_ff.lib", "build/views_1.0/detpost_ss.spef", "build/views_1.0/detpost_ff.spef", "build/views_1.0/detpost.v", "build/views_1.1/detpost_ss.lib", "build/views_1.1/detpost_ff.lib", "build/views_1.1/detpost_ss.spef", "build/views_1.1/detpost_ff.spef", "build/views_1.1/detpost.v"]
