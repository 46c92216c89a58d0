r14: timing models against flat timing
======================================

The hand-off views of the signed-off layout (runs r12 and r13) were checked
against flat timing for the first time. ``make model-check`` times a small
top that holds ``fxe`` once, at each corner in sessions of its own, with the
model and with the routed netlist and its SPEF, under the same constraints,
and compares every port group and every port. The integration notes
(section Models against flat timing) describe the set-up and derive the
tolerance of 5 ps.

First run
---------

On commit ``bfaa183`` the check failed with 31 misses. The input checks
agreed within 3.5 ps, but every output row and the ``clk_core`` latency
failed at all three corners::

    SS: largest difference +28.85 ps (result output hold)
    TT: largest difference +21.30 ps (result output hold)
    FF: largest difference +17.11 ps (result output hold)
    FAIL SS tile output setup: worst slack model 41.70, flat 18.35, difference +23.35 ps (flat path u_fxe/u_loader.ready_q$_SDFF_PP0_/QN to tile_tready)

The model agreed within 3.4 ps with the netlist timed without derates, and
missed the derated netlist by about 5% of each delay. A model written again
from the SS session without the derates differed from the first only in its
setup, hold, pulse width and period arcs. The model writer therefore puts
the SDC's derates into check arcs only, and the integration notes were wrong
to say that the models carry them on every arc.

A top derates a delay arc of the model as it derates any cell, which brought
clock to output within 3.5 ps of the netlist at SS and FF, but that derate
does not reach a clock tree path (still -12.6 ps at SS).

Fix
---

The timing model stage now writes the clock tree paths with the block's
early derate (0.95) on the minimum and its late derate (1.05) on the
maximum, and stops unless it scaled the eight tables it expects. The model
check gives the model instance the 5% cell-delay derate that a top sets on
every cell, and the integration notes tell the top to do so and not to
derate the model's checks.

The check's flat reference had a fault of its own, found on the way. Read
with ``read_spef -path``, the block's port nets kept their capacitance but
lost the resistance to the top's drivers and loads, about 13 ps on the clock
pin's wire at SS. The check reads those nets again at the top level.

Results
-------

================ ============== ==============
largest at SS    first run      after the fix
================ ============== ==============
input checks     +3.5 ps        +3.5 ps
clock to output  +28.9 ps       +3.4 ps
clock latency    -12.6 ps       +3.4 ps
verdict          FAIL, 31       PASS
================ ============== ==============

At TT and FF the largest differences after the fix are 3.0 and 2.9 ps. The
whole check takes about 15 seconds on four threads.

The check fails on a model with one wrong arc. With 50 ps added to
``clk_core`` to ``result_tvalid`` at SS by ``scripts/damage_model_arc.tcl``::

    FAIL SS result output setup: worst slack model -95.71, flat -69.87, difference -25.84 ps (...), -54.69 ps at result_tvalid
    model check: FAIL, 2 failures

and the sign-off configuration plants the same fault at a release
(``[[fault]] wrong_model_arc``), which a trial run caught (``PASS faults``).

Not checked: the resets, ``scan_en`` and the shift mode at the top, and the
abstract against the GDS.
