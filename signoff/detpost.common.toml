# The parts of the configuration that every release shares: memories, scan,
# crossings and power. The sources, modes and benches of releases 1.0 and 1.1
# are in detpost.sources.toml, and those of release 1.2 in its own file.
patience = 3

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
