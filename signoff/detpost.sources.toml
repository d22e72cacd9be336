# The design file, modes and extra bench of releases 1.0 and 1.1, which read
# the checkout's own RTL, constraints and bench.
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/detpost_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/detpost_shift.sdc"]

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
