include = "signoff/fxe_m32.limits.toml"
design = "eco/fxe_m32.json"

# Release 5.1 is release 5.0 with the restart fix and scan_en timed: the
# four-lane part with each window bank built from two half-width SRAMs, in
# the outline and pins of releases 4.0 and 4.1. A trial in
# another build folder is judged with -D layout=build/FOLDER.
[vars]
layout = "build/m32/pnr"
base = "build/l4/pnr"

[files]
synth = "build/m32/synth/fxe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
# Both SDCs time scan_en at its port budget when fxe_scan_en_timed is set.
[[mode]]
name = "func"
sdc = ["constraints/fxe_func.sdc"]
vars = { fxe_scan_en_timed = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/fxe_shift.sdc"]
vars = { fxe_scan_en_timed = "1" }

# SRAM
[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.v"]

# The release 4.0 database that [frozen] starts from holds the 256 x 64 SRAM,
# whose kit view must be read with it.
[[macro]]
name = "fakeram_256x64"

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
workload = "test=workload,case=workload"

# SPARE LIST
# The spare field is placed with the design, and its list is the one that
# the placement stage writes.
[[rebuilt]]
committed = "flow/m32/spare_cells.tsv"
built = "$layout/spare_cells.tsv"

# OWN CHECKS
# The model check must pass on the release 5.0 hand-off views and fail on a
# functional model with one wrong arc (50 ps more from clk_core to
# result_tvalid at SS) and on a shift model with one (8 ps more on the hold
# arc of scan_in[0] at FF). The views are built by make m32-views-files,
# which make signoff runs first.
[[fault]]
name = "wrong_model_arc"
build = "tclsh scripts/damage_model_arc.tcl build/views_m32/fxe_SS.lib"
command = "make model-check VIEWS_DIR=build/views_m32"
says = "model check: FAIL"
release = true
needs = ["build/views_m32/fxe.v", "build/views_m32/fxe_SS.lib", "build/views_m32/fxe_TT.lib", "build/views_m32/fxe_FF.lib", "build/views_m32/fxe_shift_SS.lib", "build/views_m32/fxe_shift_TT.lib", "build/views_m32/fxe_shift_FF.lib", "build/views_m32/fxe_SS.spef", "build/views_m32/fxe_TT.spef", "build/views_m32/fxe_FF.spef"]

[[fault]]
name = "wrong_shift_model_arc"
build = "tclsh scripts/damage_model_arc.tcl build/views_m32/fxe_shift_FF.lib build/views_m32/fxe_shift_FF.lib scan_in[0] clk_core hold_rising 8"
command = "make model-check VIEWS_DIR=build/views_m32"
says = "model check: FAIL"
release = true
needs = ["build/views_m32/fxe.v", "build/views_m32/fxe_SS.lib", "build/views_m32/fxe_TT.lib", "build/views_m32/fxe_FF.lib", "build/views_m32/fxe_shift_SS.lib", "build/views_m32/fxe_shift_TT.lib", "build/views_m32/fxe_shift_FF.lib", "build/views_m32/fxe_SS.spef", "build/views_m32/fxe_TT.spef", "build/views_m32/fxe_FF.spef"]

# RELEASE 4.0 OUTLINE AND PINS
# The SoC top takes either four-lane part into the same hole, so the die,
# the core and every pin's shape, layer and place stay those of the routed
# release 4.0 database.
[frozen]
start = "$base/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 5.1 goes into the hole of releases 4.0 and 4.1 with their outline and pins"
