include = "signoff/fxe_eco1.limits.toml"
design = "eco/fxe_eco1.json"

# The release 1.1 layout is the edge-flag ECO on the routed release 1.0
# database. A trial in another build folder is judged with -D layout=build/FOLDER.
[vars]
layout = "build/eco1/pnr"
base = "build/pnr"

[files]
synth = "build/eco1/synth/fxe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxe_shift.sdc"]

# SRAM
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.toggle_q", "u_ring.request_core_q"]
reason = "the configuration toggle enters the core and the core request level enters the ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_q"]
reason = "the shadow registers are held while the synchronized configuration toggle enables their copy into the pending set"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and enters only its own two-flop synchronizer"

# POWER
[power]
workload = "test=workload,case=workload"

# FROZEN RELEASE 1.0 LAYOUT
[frozen]
start = "$base/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an ECO on the routed release 1.0 database"
