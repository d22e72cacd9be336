# Release 1.3: the 1.634 GHz speed grade, a new layout of the release 1.2
# function closed at 612 ps (runs/grade_1634.rst). The limits are the grade's
# locked ones. The RTL is the grade's copy under build/grade_1634/src, which
# holds the bench, model and cases of release 1.2 unchanged.
include = ["signoff/detpost_1634.limits.toml", "signoff/detpost.common.toml"]
name = "detpost_1634"
design = "build/grade_1634/src/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["grade_1634/constraints/detpost_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_1634/constraints/detpost_shift.sdc"]

# EXTRA BENCH
[[extra_bench]]
top = "detpost_gating_tb"
files = [
  "build/grade_1634/src/tb/models/fakeram7_256x256.sv",
  "build/grade_1634/src/tb/models/fakeram_256x128.sv",
  "build/grade_1634/src/tb/models/fakeram7_64x256.sv",
  "build/grade_1634/src/tb/models/ICGx1_ASAP7_75t_L.sv",
  "build/grade_1634/src/tb/detpost_ref_pkg.sv",
  "build/grade_1634/src/tb/detpost_stim_pkg.sv",
  "build/grade_1634/src/tb/detpost_gating_tb.sv",
]
plusargs = ["+test=workload", "+test=frames +seed=1", "+test=frames +seed=2", "+test=resets"]

[files]
synth = "build/grade_1634/synth/detpost.v"
def = "build/flow/results/asap7/detpost/grade1634/6_final.def"
gds = "build/flow/results/asap7/detpost/grade1634/6_final.gds"

# Placement, clock tree and logic are new in this layout and are not kept.
[frozen]
start = "build/flow/results/asap7/detpost/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the place of release 1.2 in the SoC, so its outline, pins and pin order are those of the 1.2 layout"

# TARGETS OF THE GRADE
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
# The own checks of detpost_eco2.toml, each run on a damaged copy of the
# grade's own input.
[[fault]]
name = "slvt_half_swapped"
build = "python3 tests/faults/slvt_swap.py build/flow/detpost_grade_routed.def"
command = "make slvt-share SLVT_DESIGN=build/flow/detpost_grade_routed.def"
says = "slvt_share: FAIL SLVT share"
needs = ["build/flow/detpost_grade_routed.def"]

[[fault]]
name = "clock_leaf_cut"
build = "python3 tests/faults/cut_clock_leaf.py build/flow/detpost_grade_routed.def"
command = "make clock-report CHECKS=build/checks/grade CLOCK_DESIGN=build/flow/detpost_grade_routed.def CLOCK_SDC=grade_1634/constraints/detpost_func.sdc"
says = "clock_report: FAIL 1 clock problems at corner slow"
needs = ["build/flow/detpost_grade_routed.def"]

[[fault]]
name = "scan_in_on_data"
build = "python3 tests/faults/scan_si_on_d.py build/checks/grade/scan/detpost_stitched.v"
command = "make scan-shift CHECKS=build/checks/grade SCAN_NETLIST=build/checks/grade/scan/detpost_stitched.v SCAN_REPORT=build/flow/reports/asap7/detpost/grade1634/scan_chains.txt SCAN_LISTING=build/flow/results/asap7/detpost/grade1634/scan_chains.tsv"
says = "scan_shift: FAIL SCAN FAIL 1 of 16 chains"
needs = ["build/checks/grade/scan/detpost_stitched.v", "build/flow/reports/asap7/detpost/grade1634/scan_chains.txt", "build/flow/results/asap7/detpost/grade1634/scan_chains.tsv"]

[[fault]]
name = "power_half_spef"
build = "python3 tests/faults/spef_half.py build/flow/grade_check_route.spef"
command = "make idle-power CHECKS=build/checks/grade POWER_SPEF=build/flow/grade_check_route.spef POWER_CONSTRAINTS=grade_1634/constraints/detpost_func.sdc POWER_PERIOD_NS=0.612"
says = "window_power: FAIL parasitics annotate only"
needs = ["build/checks/grade/scan/detpost_stitched.v", "build/flow/grade_check_route.spef"]
release = true

# The placed DEF is taken as it stands, because its rule would start the
# layout flow in a copy that holds no earlier stages.
[[fault]]
name = "floorplan_pin_west"
build = "python3 tests/faults/pin_west.py build/flow/detpost_grade_placed.def"
command = "make check-floorplan FLOORPLAN_DEF=build/flow/detpost_grade_placed.def FLOORPLAN_CHAINS=build/flow/reports/asap7/detpost/grade1634/scan_chains.txt -o build/flow/detpost_grade_placed.def"
says = "FAIL  pin det_valid is on the east edge"
needs = ["build/flow/detpost_grade_placed.def", "build/flow/reports/asap7/detpost/grade1634/scan_chains.txt"]

[[fault]]
name = "reset_slots_dropped"
build = "python3 tests/faults/slot_reset_drop.py build/grade_1634/src/rtl/detpost_egress.sv"
command = "make reset-check RESET_RTL=build/grade_1634/src/rtl"
says = "reset_check: det_valid unknown on"

# The views of release 1.2 in the place of the grade's: each agrees with flat
# timing of its own layout, but its minimum period of core_clk is over the
# grade's period.
[[fault]]
name = "model_period_over"
build = "python3 tests/faults/views_replaced.py build/views build/views_1.3"
command = "make check-model MODEL_VIEWS=build/views_1.3 MODEL_PERIOD_BOUND=1 MODEL_CORE_PERIOD=612 CHECKS=build/checks/grade"
says = "over the 612 ps period"
needs = ["build/views/detpost_ss.lib", "build/views/detpost_ff.lib", "build/views/detpost_ss.spef", "build/views/detpost_ff.spef", "build/views/detpost.v", "build/views_1.3/detpost_ss.lib", "build/views_1.3/detpost_ff.lib", "build/views_1.3/detpost_ss.spef", "build/views_1.3/detpost_ff.spef", "build/views_1.3/detpost.v"]
