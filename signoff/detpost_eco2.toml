# Release 1.2: class-agnostic suppression, added by a functional ECO on the
# routed layout of release 1.1 (runs/eco2_any_class.rst). The limits are the
# locked ones of detpost, unchanged. RTL, constraints, model and bench are
# those of the patched copy that make builds under build/eco2/src.
include = ["signoff/detpost.limits.toml", "signoff/detpost.common.toml"]
name = "detpost_eco2"
design = "build/eco2/src/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/detpost_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/detpost_shift.sdc"]

# EXTRA BENCH
[[extra_bench]]
top = "detpost_gating_tb"
files = [
  "build/eco2/src/tb/models/fakeram7_256x256.sv",
  "build/eco2/src/tb/models/fakeram_256x128.sv",
  "build/eco2/src/tb/models/fakeram7_64x256.sv",
  "build/eco2/src/tb/models/ICGx1_ASAP7_75t_L.sv",
  "build/eco2/src/tb/detpost_ref_pkg.sv",
  "build/eco2/src/tb/detpost_stim_pkg.sv",
  "build/eco2/src/tb/detpost_gating_tb.sv",
]
plusargs = ["+test=workload", "+test=frames +seed=1", "+test=frames +seed=2", "+test=resets"]

# The reference netlist is the patched RTL synthesized flat by the script and
# constraints of release 1.0.
[files]
synth = "build/eco2/synth/detpost.v"
def = "build/flow/results/asap7/detpost/eco2/6_final.def"
gds = "build/flow/results/asap7/detpost/eco2/6_final.gds"

# Logic is not kept, because the change is functional: the equivalence with
# the reference netlist and the RTL check stand for it.
[frozen]
start = "build/flow/results/asap7/detpost/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.hold_any_class*", "u_ring.stage_any_class*", "u_ctrl.active_any_class*"]
reason = "release 1.2 is a functional ECO on the routed layout of release 1.1; its three new flip-flops are new sinks on existing leaf nets of the clock tree"

# TARGETS OF THE ECO
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "ir_drop_pct"
max = 2.0

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# FAULTS
# The own checks of detpost_eco1.toml, each run on a damaged copy of the ECO's
# own input.
[[fault]]
name = "slvt_half_swapped"
build = "python3 tests/faults/slvt_swap.py build/flow/detpost_eco2_routed.def"
command = "make slvt-share SLVT_DESIGN=build/flow/detpost_eco2_routed.def"
says = "slvt_share: FAIL SLVT share"
needs = ["build/flow/detpost_eco2_routed.def"]

[[fault]]
name = "clock_leaf_cut"
build = "python3 tests/faults/cut_clock_leaf.py build/flow/detpost_eco2_routed.def"
command = "make clock-report CHECKS=build/checks/eco2 CLOCK_DESIGN=build/flow/detpost_eco2_routed.def"
says = "clock_report: FAIL 1 clock problems at corner slow"
needs = ["build/flow/detpost_eco2_routed.def"]

[[fault]]
name = "scan_in_on_data"
build = "python3 tests/faults/scan_si_on_d.py build/checks/eco2/scan/detpost_stitched.v"
command = "make scan-shift CHECKS=build/checks/eco2 SCAN_NETLIST=build/checks/eco2/scan/detpost_stitched.v SCAN_REPORT=build/flow/reports/asap7/detpost/eco2/scan_chains.txt SCAN_LISTING=build/flow/results/asap7/detpost/eco2/scan_chains.tsv"
says = "scan_shift: FAIL SCAN FAIL 1 of 16 chains"
needs = ["build/checks/eco2/scan/detpost_stitched.v", "build/flow/reports/asap7/detpost/eco2/scan_chains.txt", "build/flow/results/asap7/detpost/eco2/scan_chains.tsv"]

[[fault]]
name = "power_half_spef"
build = "python3 tests/faults/spef_half.py build/flow/eco2_check_route.spef"
command = "make idle-power CHECKS=build/checks/eco2 POWER_SPEF=build/flow/eco2_check_route.spef POWER_CONSTRAINTS=build/eco2/src/constraints/detpost_func.sdc"
says = "window_power: FAIL parasitics annotate only"
needs = ["build/checks/eco2/scan/detpost_stitched.v", "build/flow/eco2_check_route.spef"]
release = true

# The routed DEF is taken as it stands, because its rule would start the
# layout flow in a copy that holds no earlier stages.
[[fault]]
name = "floorplan_pin_west"
build = "python3 tests/faults/pin_west.py build/flow/detpost_eco2_routed.def"
command = "make check-floorplan FLOORPLAN_DEF=build/flow/detpost_eco2_routed.def FLOORPLAN_CHAINS=build/flow/reports/asap7/detpost/eco2/scan_chains.txt -o build/flow/detpost_eco2_routed.def"
says = "FAIL  pin det_valid is on the east edge"
needs = ["build/flow/detpost_eco2_routed.def", "build/flow/reports/asap7/detpost/eco2/scan_chains.txt"]

[[fault]]
name = "reset_det_valid_dropped"
build = "python3 tests/faults/reset_drop.py build/eco2/src/rtl/detpost_egress.sv"
command = "make reset-check RESET_RTL=build/eco2/src/rtl"
says = "reset_check: det_valid unknown on"

# The views of release 1.0 in the place of the ECO's: each agrees with flat
# timing of its own layout, but its minimum period of core_clk is over the
# clock's period.
[[fault]]
name = "model_period_over"
build = "python3 tests/faults/views_replaced.py build/views_1.0 build/views"
command = "make check-model MODEL_PERIOD_BOUND=1"
says = "over the 673 ps period"
needs = ["build/views_1.0/detpost_ss.lib", "build/views_1.0/detpost_ff.lib", "build/views_1.0/detpost_ss.spef", "build/views_1.0/detpost_ff.spef", "build/views_1.0/detpost.v", "build/views/detpost_ss.lib", "build/views/detpost_ff.lib", "build/views/detpost_ss.spef", "build/views/detpost_ff.spef", "build/views/detpost.v"]
