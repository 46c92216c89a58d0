r09: the last repair round as an ECO stage
==========================================

The routing stage used to end with a round of hold repair on the extracted
detailed routes, followed by an incremental reroute, before it saved
``7_route``. Any later fix then had to rerun global and detailed routing
from the clock tree. The round now forms a stage of its own, ``8_eco``,
which reads the saved ``7_route`` database, and fill and the final checks
read ``8_eco`` (stage ``9_finish``, outputs still ``final.*``). The stage is
described in the ECO notes.

Beside the hold round, the stage counts slew, capacitance and fanout
violations on the extracted wires and runs design repair only if any is left,
sources the named edits of the ECO settings (none today), locks the cells
that stood before the round while new cells are legalized, and removes the
wires of every net on a cell that moved. It writes ``reports/8_eco.rpt``::

    cells added        301
      BUFx4_ASAP7_75t_L            22
      BUFx2_ASAP7_75t_L            279
    cells resized      14
    cells moved, nets  144 nets unwired
    limit violations   slew 0 capacitance 0 fanout 0 (before repair_design)
    nets wired anew    301
    nets rerouted      750
    router violations  0
    func  SS  setup WNS    32.1 ps  g_lane[3].u_lane.i2_prod_top_x_q[16]$_DFF_P_/D
    func  FF  hold  WNS     7.3 ps  g_lane[4].u_lane.i3_trip_q[1]$_SDFF_PP0_/SI

Same state as the round in the routing stage
--------------------------------------------

Stages 1 to 7 gave the same netlist and DEF up to the clock tree as the
previous routed block, and the same repairs on global routes (873 hold
buffers, 252 resized cells). The reference pins of the port budgets are
chosen when the SDC is read after the tree, so the ECO stage reads it on
placement estimates before it reads the extracted wires, as the routing
stage did. Both rounds then found the same 145 hold endpoints. The new round
inserted 301 buffers where the old one inserted 330, and it resized 18 cells
where the old one resized 16. We did not find the cause of the difference,
and the slack after the round is the same to 0.1 ps.

The repair shifted 34 cells that stood before the round by one or two sites,
though detailed placement itself moved nothing. Their 144 nets kept wires
that no longer met the pins. The stage now removes those wires before the
incremental route, and the router wired them again.

Results
-------

Flow figures on extracted wires, measured in the same way on both
databases (worst slack per scene, the port register uncertainty removed).
The project checks ran on the new layout only.

=================================== ================ ================
figure                              round in         ECO stage
                                    ``7_route``      ``8_eco``
=================================== ================ ================
setup WNS, func, SS                 +32.2 ps         +32.1 ps
hold WNS, func, FF                  +7.3 ps          +7.3 ps
hold WNS, func, SS                  +26.7 ps         +26.7 ps
hold buffers of the last round      330              301
cells resized in the last round     16               18
cells, taps and fill aside          41,590           41,561
utilization (cells, taps, macros)   56.16%           56.16%
router violations                   0                0
antenna violations                  0                0
=================================== ================ ================

The ECO stage took 12 seconds on eight threads, and the whole layout from
floorplan to GDS about two minutes. The project checks on the new layout::

    SCAN PASS: 9 chains
    PASS utilization      56.16% (cells 6479, taps 89, macros 7022 um2 over a core of 24203 um2), target 56.0% within 1.0 point
    PASS slvt_share       7.8% (3255 of 41561 cells, taps and fill aside), at most 35%
    PASS routing_layers   44587 routed signal nets, 0 wire and via shapes and 0 pin shapes above M7
    PASS slice_placement  95 groups, every scripted register within its rows and in bit order

Aspect ratio, RVT cells, the SRAM count and the four-state check passed too.
The equivalence check proves the final netlist equal to the RTL with
``scan_en`` held at 0.

A second run of ``make gds``, after the lock was limited to cells whose
master is unchanged, reran only the ECO stage. It wrote the same database,
so the digest of the fill stage did not change and fill was not run again.

Not run
-------

* Sign-off was not run on this layout, so every timing figure above is the
  flow's.
* No named edit exists yet, so the path through ``eco_edits`` has not run.
* The router did not stop with a pin without an access point in
  this round. If it does, the stage fails and the nets it names must have
  their wires removed by hand.

The whole sign-off run on the layout with the ECO stage, with ``--record``,
gave ``SIGNOFF PASS fxe: 28 passed`` (setup +41.7 ps at SS, hold +6.4 ps at
FF, 6,479 um2 of cells) and renewed ``runs/signoff.csv``. The project's
checks passed on the same layout.
