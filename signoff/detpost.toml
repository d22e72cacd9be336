include = "signoff/detpost.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/detpost.v"
def = "build/flow/results/asap7/detpost/base/6_final.def"
gds = "build/flow/results/asap7/detpost/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/detpost_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/detpost_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# EXTRA BENCH
[[extra_bench]]
top = "detpost_gating_tb"
files = [
  "tb/models/fakeram7_256x256.sv",
  "tb/models/fakeram_256x128.sv",
  "tb/models/fakeram7_64x256.sv",
  "tb/models/ICGx1_ASAP7_75t_L.sv",
  "tb/detpost_ref_pkg.sv",
  "tb/detpost_stim_pkg.sv",
  "tb/detpost_gating_tb.sv",
]
plusargs = ["+test=workload", "+test=frames +seed=1", "+test=frames +seed=2", "+test=resets"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops and stitches the chains after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset port, synchronized by two flip-flops on the free core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req"]
reason = "ring request of the four-phase handshake into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack"]
reason = "core acknowledge of the four-phase handshake into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold*"]
reason = "the hold register is still while req is high, and the core copies it only on the synchronized req"

# POWER
[power]
workload = "test=workload"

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
