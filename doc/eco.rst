ECO stage
=========

The routed block is finished by an ECO on its own database. The routing
stage ends with the first detailed route, free of router violations, and
saves it as ``7_route``. The ECO stage (``flow/fxe/eco.tcl``, saved as
``8_eco``) reads that database, extracts the wires and repairs what is left
on them. Fill and the final checks then read ``8_eco``. A later ECO
therefore starts from the saved routed database, and make runs only the ECO
stage and those after it (``make pnr-eco``, or ``make gds`` for the whole
result).

Round
-----

The stage runs one round inside an incremental global route:

- The port budgets are read as in the routing stage, on placement estimates,
  and the extracted wires are then read back as parasitics.
- Hold is repaired at both corners with the margin and the port register
  uncertainty of the ECO settings (see Clocking, Repair).
- Slew, capacitance and fanout are counted against their limits, and
  ``repair_design`` runs only if one is broken.
- The named edits are sourced in list order.
- Cells that stood before the round are locked for legalization, so only new
  and resized cells move. The repair may still shift a neighbour by a site
  or two, and every net on a cell that moved loses its wires.
- The router wires the nets whose pins changed or moved. The stage fails, and
  writes ``8_eco_failed.odb``, on any router or antenna violation.

``reports/8_eco.rpt`` lists what the round changed (cells added by master,
resized and removed cells, nets wired anew and rerouted) and the worst setup
and hold slack of each mode and corner. The other ``8_eco_*`` reports match
those of the routing stage.

Named edits
-----------

An edit is a Tcl file ``flow/fxe/eco/NAME.tcl`` that holds one change to the
database, such as a buffer on a pin, a resized cell or a spare cell wired in.
It is applied when ``NAME`` is added to ``eco_edits`` in the ECO settings, and
the list is empty in the frozen flow. Every file in ``flow/fxe/eco/`` is part
of the stage's digest. An edit runs after the repair and before
legalization, so a new cell is placed near its loads and then moved to a
legal site with the other new cells. The incremental route
removes the wires of every net whose pins an edit changes, so the edit need
not destroy them. New cells take names of their own, and the report gives
each edit's count of added cells.
