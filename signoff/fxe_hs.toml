include = "signoff/fxe_hs.limits.toml"
design = "eco/fxe_hs.json"

# Release 3.1 is release 3.0 with the restart fix and scan_en timed: the
# release 2.0 function with a rebalanced loop, laid out anew at 0.833 ns
# inside the outline and pins of release 1.2. A trial in
# another build folder is judged with -D layout=build/FOLDER.
[vars]
layout = "build/hs/pnr"
base = "build/eco2/pnr"

[files]
synth = "build/hs/synth/fxe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
# The functional SDC takes the grade's core period from fxe_core_period, and
# both SDCs time scan_en at its port budget when fxe_scan_en_timed is set.
[[mode]]
name = "func"
sdc = ["constraints/fxe_func.sdc"]
vars = { fxe_core_period = "833", fxe_scan_en_timed = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/fxe_shift.sdc"]
vars = { fxe_scan_en_timed = "1" }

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
modes = ["func", "shift"]
reason = "each reset is asserted asynchronously and enters only its own two-flop synchronizer, in both modes, since scan_en is not held in either"

# POWER
[power]
workload = "test=workload,case=workload,period_ns=0.833"

# SPARE LIST
# The spare field is placed with the design, and its list is the one that
# the placement stage writes.
[[rebuilt]]
committed = "flow/hs/spare_cells.tsv"
built = "$layout/spare_cells.tsv"

# OWN CHECKS
# The model check must pass on the release 3.0 hand-off views and fail on a
# functional model with one wrong arc (50 ps more from clk_core to
# result_tvalid at SS) and on a shift model with one (8 ps more on the hold
# arc of scan_in[0] at FF). The views are built by make views-files before a
# release run.
[[fault]]
name = "wrong_model_arc"
build = "tclsh scripts/damage_model_arc.tcl build/views/fxe_SS.lib"
command = "make model-check"
says = "model check: FAIL"
release = true
needs = ["build/views/fxe.v", "build/views/fxe_SS.lib", "build/views/fxe_TT.lib", "build/views/fxe_FF.lib", "build/views/fxe_shift_SS.lib", "build/views/fxe_shift_TT.lib", "build/views/fxe_shift_FF.lib", "build/views/fxe_SS.spef", "build/views/fxe_TT.spef", "build/views/fxe_FF.spef"]

[[fault]]
name = "wrong_shift_model_arc"
build = "tclsh scripts/damage_model_arc.tcl build/views/fxe_shift_FF.lib build/views/fxe_shift_FF.lib scan_in[0] clk_core hold_rising 8"
command = "make model-check"
says = "model check: FAIL"
release = true
needs = ["build/views/fxe.v", "build/views/fxe_SS.lib", "build/views/fxe_TT.lib", "build/views/fxe_FF.lib", "build/views/fxe_shift_SS.lib", "build/views/fxe_shift_TT.lib", "build/views/fxe_shift_FF.lib", "build/views/fxe_SS.spef", "build/views/fxe_TT.spef", "build/views/fxe_FF.spef"]

# RELEASE 1.2 OUTLINE AND PINS
# Every cell is placed anew, so only the pins, their order and the die and
# core are compared with the routed release 1.2 database.
[frozen]
start = "$base/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 3.1 is a new layout that the SoC top takes in place of release 1.2, 2.0 or 3.0, so its pins and outline are those of release 1.2"
