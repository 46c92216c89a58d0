include = "signoff/fxe_eco2.limits.toml"
design = "eco/fxe_eco2.json"

# The release 1.2 layout is the phase reset ECO, in metal only, on the routed
# release 1.1 database. A trial in another build folder is judged with
# -D layout=build/FOLDER.
[vars]
layout = "build/eco2/pnr"
base = "build/eco1/pnr"

[files]
synth = "build/eco2/synth/fxe.v"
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

# SPARE LIST
# The committed list of release 1.2, with each used spare marked with the
# register that it serves, is the one that the patch stage writes.
[[rebuilt]]
committed = "eco/eco2_spare_cells.tsv"
built = "$layout/spare_cells.tsv"

# OWN CHECKS
# The model check must pass on the release 1.2 hand-off views and fail on a
# model with one wrong arc (50 ps more from clk_core to result_tvalid at SS).
# The views are built by make views-files before a release run.
[[fault]]
name = "wrong_model_arc"
build = "tclsh scripts/damage_model_arc.tcl build/views/fxe_SS.lib"
command = "make model-check"
says = "model check: FAIL"
release = true
needs = ["build/views/fxe.v", "build/views/fxe_SS.lib", "build/views/fxe_TT.lib", "build/views/fxe_FF.lib", "build/views/fxe_shift_SS.lib", "build/views/fxe_shift_TT.lib", "build/views/fxe_shift_FF.lib", "build/views/fxe_SS.spef", "build/views/fxe_TT.spef", "build/views/fxe_FF.spef"]

# FROZEN RELEASE 1.1 LAYOUT
# A metal-only change: every release 1.1 cell, fill included, keeps its
# master, place and orientation, and the wires and vias from V5 up are those
# of release 1.1.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 rewires spare cells of release 1.1 on M1 to M5 and V1 to V4 only"

# ECO TARGETS
# Set from the plan of the change before the first ECO run. Four registers
# each take an inverter and a NOR2 (or one AO22) from the spare field, so
# no cell is added, removed, moved or resized. About five nets a register
# change their pins, and with the neighbours that the router may move they
# stay well within 100.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
