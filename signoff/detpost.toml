include = ["signoff/detpost.limits.toml", "signoff/detpost.common.toml", "signoff/detpost.sources.toml"]

[files]
synth = "build/synth/detpost.v"
def = "build/flow/results/asap7/detpost/base/6_final.def"
gds = "build/flow/results/asap7/detpost/base/6_final.gds"

# FAULTS
# Each own check is run on a copy of its input that a script under
# tests/faults damages in place.
[[fault]]
name = "slvt_half_swapped"
build = "python3 tests/faults/slvt_swap.py"
command = "make slvt-share"
says = "slvt_share: FAIL SLVT share"
needs = ["build/flow/detpost_routed.def"]

[[fault]]
name = "clock_leaf_cut"
build = "python3 tests/faults/cut_clock_leaf.py"
command = "make clock-report"
says = "clock_report: FAIL 1 clock problems at corner slow"
needs = ["build/flow/detpost_routed.def"]

[[fault]]
name = "scan_in_on_data"
build = "python3 tests/faults/scan_si_on_d.py"
command = "make scan-shift SCAN_NETLIST=build/checks/scan/detpost_stitched.v"
says = "scan_shift: FAIL SCAN FAIL 1 of 16 chains"
needs = ["build/checks/scan/detpost_stitched.v"]

[[fault]]
name = "power_half_spef"
build = "python3 tests/faults/spef_half.py"
command = "make idle-power"
says = "window_power: FAIL parasitics annotate only"
needs = ["build/checks/scan/detpost_stitched.v", "build/flow/check_route.spef"]
release = true

# The placed DEF is taken as it stands, because its rule would start the
# layout flow in a copy that holds no earlier stages.
[[fault]]
name = "floorplan_pin_west"
build = "python3 tests/faults/pin_west.py"
command = "make check-floorplan -o build/flow/detpost_placed.def"
says = "FAIL  pin det_valid is on the east edge"
needs = ["build/flow/detpost_placed.def"]

[[fault]]
name = "reset_det_valid_dropped"
build = "python3 tests/faults/reset_drop.py"
command = "make reset-check"
says = "reset_check: det_valid unknown on"
