# Release 1.5 at 1.485 GHz: the core reset keeps a pending configuration
# transfer, mended by a functional ECO on the routed layout of release 1.2
# (runs/ring_reset_1.5.rst). The limits are the locked ones of detpost,
# unchanged. RTL, constraints, model and bench are those of release 1.2's
# copy with the mend, which make builds under build/eco3/src.
include = ["signoff/detpost.limits.toml", "signoff/detpost.common.toml"]
name = "detpost_eco3"
design = "build/eco3/src/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco3/src/constraints/detpost_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco3/src/constraints/detpost_shift.sdc"]

# EXTRA BENCH
[[extra_bench]]
top = "detpost_gating_tb"
files = [
  "build/eco3/src/tb/models/fakeram7_256x256.sv",
  "build/eco3/src/tb/models/fakeram_256x128.sv",
  "build/eco3/src/tb/models/fakeram7_64x256.sv",
  "build/eco3/src/tb/models/ICGx1_ASAP7_75t_L.sv",
  "build/eco3/src/tb/detpost_ref_pkg.sv",
  "build/eco3/src/tb/detpost_stim_pkg.sv",
  "build/eco3/src/tb/detpost_gating_tb.sv",
]
plusargs = ["+test=workload", "+test=frames +seed=1", "+test=frames +seed=2", "+test=resets"]

# The reference netlist is the patched RTL synthesized flat by the script and
# constraints of release 1.0.
[files]
synth = "build/eco3/synth/detpost.v"
def = "build/flow/results/asap7/detpost/eco3/6_final.def"
gds = "build/flow/results/asap7/detpost/eco3/6_final.gds"

# Logic is not kept, because the change is functional: the equivalence with
# the reference netlist and the RTL check stand for it.
[frozen]
start = "build/flow/results/asap7/detpost/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.keep*"]
reason = "release 1.5 is a functional ECO on the routed layout of release 1.2; its one new flip-flop is a new sink on an existing leaf net of the clock tree"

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

# The reset terms of 430 staging bits are gated in groups of at most 12, with
# the buffers and repeaters that carry the two new terms across the die.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# FAULTS
# The faults of detpost_eco2.toml, each run on a damaged copy of the ECO's
# own input.
[[fault]]
name = "slvt_half_swapped"
build = "python3 tests/faults/slvt_swap.py build/flow/detpost_eco3_routed.def"
command = "make slvt-share SLVT_DESIGN=build/flow/detpost_eco3_routed.def"
says = "slvt_share: FAIL SLVT share"
needs = ["build/flow/detpost_eco3_routed.def"]

[[fault]]
name = "clock_leaf_cut"
build = "python3 tests/faults/cut_clock_leaf.py build/flow/detpost_eco3_routed.def"
command = "make clock-report CHECKS=build/checks/eco3 CLOCK_DESIGN=build/flow/detpost_eco3_routed.def"
says = "clock_report: FAIL 1 clock problems at corner slow"
needs = ["build/flow/detpost_eco3_routed.def"]

[[fault]]
name = "scan_in_on_data"
build = "python3 tests/faults/scan_si_on_d.py build/checks/eco3/scan/detpost_stitched.v"
command = "make scan-shift CHECKS=build/checks/eco3 SCAN_NETLIST=build/checks/eco3/scan/detpost_stitched.v SCAN_REPORT=build/flow/reports/asap7/detpost/eco3/scan_chains.txt SCAN_LISTING=build/flow/results/asap7/detpost/eco3/scan_chains.tsv"
says = "scan_shift: FAIL SCAN FAIL 1 of 16 chains"
needs = ["build/checks/eco3/scan/detpost_stitched.v", "build/flow/reports/asap7/detpost/eco3/scan_chains.txt", "build/flow/results/asap7/detpost/eco3/scan_chains.tsv"]

[[fault]]
name = "power_half_spef"
build = "python3 tests/faults/spef_half.py build/flow/eco3_check_route.spef"
command = "make idle-power CHECKS=build/checks/eco3 POWER_SPEF=build/flow/eco3_check_route.spef POWER_CONSTRAINTS=build/eco3/src/constraints/detpost_func.sdc"
says = "window_power: FAIL parasitics annotate only"
needs = ["build/checks/eco3/scan/detpost_stitched.v", "build/flow/eco3_check_route.spef"]
release = true

# The routed DEF is taken as it stands, because its rule would start the
# layout flow in a copy that holds no earlier stages.
[[fault]]
name = "floorplan_pin_west"
build = "python3 tests/faults/pin_west.py build/flow/detpost_eco3_routed.def"
command = "make check-floorplan FLOORPLAN_DEF=build/flow/detpost_eco3_routed.def FLOORPLAN_CHAINS=build/flow/reports/asap7/detpost/eco3/scan_chains.txt -o build/flow/detpost_eco3_routed.def"
says = "FAIL  pin det_valid is on the east edge"
needs = ["build/flow/detpost_eco3_routed.def", "build/flow/reports/asap7/detpost/eco3/scan_chains.txt"]

[[fault]]
name = "reset_det_valid_dropped"
build = "python3 tests/faults/reset_drop.py build/eco3/src/rtl/detpost_egress.sv"
command = "make reset-check RESET_RTL=build/eco3/src/rtl"
says = "reset_check: det_valid unknown on"

# The slow view of the ECO with every table a quarter slower: its minimum
# period of core_clk is over the period.
[[fault]]
name = "model_period_over"
build = "python3 tests/faults/views_slowed.py build/views_1.5"
command = "make check-model MODEL_VIEWS=build/views_1.5 MODEL_PERIOD_BOUND=1 CHECKS=build/checks/eco3"
says = "over the 673 ps period"
needs = ["build/views_1.5/detpost_ss.lib", "build/views_1.5/detpost_ff.lib", "build/views_1.5/detpost_ss.spef", "build/views_1.5/detpost_ff.spef", "build/views_1.5/detpost.v"]
