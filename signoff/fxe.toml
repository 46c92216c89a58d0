include = "signoff/fxe.limits.toml"
design = "design.json"

# A trial layout in another build folder is judged with -D layout=build/FOLDER.
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/fxe.v"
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

# OWN CHECKS
# The model check must pass on the hand-off views and fail on a model with one
# wrong arc (50 ps more from clk_core to result_tvalid at SS). The views are
# built by make views before a release run.
[[fault]]
name = "wrong_model_arc"
build = "tclsh scripts/damage_model_arc.tcl build/views/fxe_SS.lib"
command = "make model-check"
says = "model check: FAIL"
release = true
needs = ["build/views/fxe.v", "build/views/fxe_SS.lib", "build/views/fxe_TT.lib", "build/views/fxe_FF.lib", "build/views/fxe_SS.spef", "build/views/fxe_TT.spef", "build/views/fxe_FF.spef"]
