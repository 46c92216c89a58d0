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

# SPARE LIST
# The committed list of spare cells is the one that the spare stage writes.
[[rebuilt]]
committed = "eco/spare_cells.tsv"
built = "$layout/spare_cells.tsv"

# OWN CHECKS
# The model check must pass on the release 1.1 hand-off views and fail on a
# model with one wrong arc (50 ps more from clk_core to result_tvalid at SS).
# The views are built by make views-files before a release run.
[[fault]]
name = "wrong_model_arc"
build = "tclsh scripts/damage_model_arc.tcl build/views/fxe_SS.lib"
command = "make model-check"
says = "model check: FAIL"
release = true
needs = ["build/views/fxe.v", "build/views/fxe_SS.lib", "build/views/fxe_TT.lib", "build/views/fxe_FF.lib", "build/views/fxe_SS.spef", "build/views/fxe_TT.spef", "build/views/fxe_FF.spef"]

# FROZEN RELEASE 1.0 LAYOUT
# Every release 1.0 cell keeps its place, and the clock tree keeps its cells
# and places. The excepted cells are those that the change removes (the five
# gates that tied bit 15 of the fill selectors' result registers low, which
# nothing reads once those registers take the edge flag) and the flops that
# it adds as clock sinks (the five w_edge_q registers and the spare flops).
[frozen]
start = "$base/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_36722_", "_37049_", "_37665_", "_38231_", "_42810_", "*w_edge_q*", "spare_*"]
reason = "release 1.1 is an ECO on the routed release 1.0 database: the bit-15 tie gates that the edge flag leaves unread are removed, and the w_edge_q registers and spare flops join the clock tree as new sinks"

# ECO TARGETS
# Set from the plan of the change before the first ECO run. The change is
# five scan flops, at most eight gates a lane for the cones, one delay
# buffer for each of about 60 new register inputs, and a spare field of at
# most 200 cells. It removes at most four gates a lane and resizes nothing.
# Its own nets, about 100 for the function and 250 for the spares, and the
# neighbours that the router may move, stay within 1% of the block's nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 500
