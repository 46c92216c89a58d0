include = "signoff/fxe_l4.limits.toml"
design = "eco/fxe_l4.json"

# Release 4.1 is release 4.0 with the restart fix and scan_en timed: the
# four-lane derivative, the release 2.0 function at four lanes and eight
# SRAMs, in the outline of its own that release 4.0 froze. A trial in another build folder is judged with -D layout=build/FOLDER.
[vars]
layout = "build/l4/pnr"
base = "build/eco2/pnr"

[files]
synth = "build/l4/synth/fxe.v"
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
workload = "test=workload,case=workload"

# SPARE LIST
# The spare field is placed with the design, and its list is the one that
# the placement stage writes.
[[rebuilt]]
committed = "flow/l4/spare_cells.tsv"
built = "$layout/spare_cells.tsv"

# OWN CHECKS
# The model check must pass on the release 4.0 hand-off views and fail on a
# functional model with one wrong arc (50 ps more from clk_core to
# result_tvalid at SS) and on a shift model with one (8 ps more on the hold
# arc of scan_in[0] at FF). The views are built by make l4-views-files,
# which make signoff runs first.
[[fault]]
name = "wrong_model_arc"
build = "tclsh scripts/damage_model_arc.tcl build/views_l4/fxe_SS.lib"
command = "make model-check VIEWS_DIR=build/views_l4"
says = "model check: FAIL"
release = true
needs = ["build/views_l4/fxe.v", "build/views_l4/fxe_SS.lib", "build/views_l4/fxe_TT.lib", "build/views_l4/fxe_FF.lib", "build/views_l4/fxe_shift_SS.lib", "build/views_l4/fxe_shift_TT.lib", "build/views_l4/fxe_shift_FF.lib", "build/views_l4/fxe_SS.spef", "build/views_l4/fxe_TT.spef", "build/views_l4/fxe_FF.spef"]

[[fault]]
name = "wrong_shift_model_arc"
build = "tclsh scripts/damage_model_arc.tcl build/views_l4/fxe_shift_FF.lib build/views_l4/fxe_shift_FF.lib scan_in[0] clk_core hold_rising 8"
command = "make model-check VIEWS_DIR=build/views_l4"
says = "model check: FAIL"
release = true
needs = ["build/views_l4/fxe.v", "build/views_l4/fxe_SS.lib", "build/views_l4/fxe_TT.lib", "build/views_l4/fxe_FF.lib", "build/views_l4/fxe_shift_SS.lib", "build/views_l4/fxe_shift_TT.lib", "build/views_l4/fxe_shift_FF.lib", "build/views_l4/fxe_SS.spef", "build/views_l4/fxe_TT.spef", "build/views_l4/fxe_FF.spef"]

# RELEASE 1.2 PIN ORDER
# The outline and the pin shapes change by design, so only the order of the
# pins along each edge is compared with the routed release 1.2 database.
[frozen]
start = "$base/final.def"
keep = ["pin_order"]
reason = "release 4.0 and 4.1 have an outline of their own, and the SoC top's buses keep the order of release 1.2's pins along each edge"
