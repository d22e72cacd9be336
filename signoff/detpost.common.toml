# The parts of the configuration that release 1.0 (detpost.toml) and its
# timing ECO (detpost_eco1.toml) share: modes, memories, benches, scan,
# crossings and power.
design = "design.json"
patience = 3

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
