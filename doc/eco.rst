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

Release 1.1: the edge flag
--------------------------

Release 1.1 puts the edge flag into bit 15 of each result word as an ECO on
the routed release 1.0 database. The frozen sources and scripts are not
touched, so make rebuilds the 1.0 database exactly (``build/pnr``), and the
ECO reads its ``final.odb``. The RTL, model and testbench changes are the
patches ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch``, which
make applies in that order to a copy of the sources in ``build/eco1/src``
(``make eco-sources``). The copy is synthesized with the frozen synthesis
script and settings (``build/eco1/synth/fxe.v``). Its level has the design
file ``eco/fxe_eco1.json`` and the sign-off configuration
``signoff/fxe_eco1.toml``. ``make eco-gds`` runs the stages below in
``build/eco1/pnr``, each again only when the content of an input changes.
The whole chain takes about 70 seconds on eight threads.

.. figure:: images/fxe_eco1_cells.png

   The ECO layout: the edge-flag cells and their delay buffers in red, the
   spare field in blue, over the release 1.0 cells and the SRAMs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Saves
   * - netlist comparison
     - ``flow/eco1/compare_netlists.py``
     - ``patch.tcl``, ``reports/compare.rpt``
   * - functional change
     - ``flow/eco1/change.tcl``
     - ``e1_change``, ``eco_sites.tsv``
   * - spare cells
     - ``flow/eco1/spares.tcl``
     - ``e2_spares``, ``spare_cells.tsv``
   * - hold and setup of the change
     - ``flow/eco1/repair.tcl``
     - ``e3_repair``, ``e3_placement.def``
   * - incremental route
     - ``flow/eco1/route.tcl``
     - ``e4_route``
   * - fill and final checks
     - ``flow/eco1/finish.tcl``
     - ``final``, ``reports/eco1_changes.rpt``

Netlist comparison
~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so the comparison does it by register.
Registers of the routed 1.0 netlist and of the new netlist are paired by
name. Every net of both netlists gets a signature of 4,096 random patterns,
driven from the ports, register outputs and SRAM outputs, which carry the same
values in both netlists for the same name, with ``scan_en`` at 0. A register
is new when the routed netlist lacks it, and changed when the signatures of
its two D inputs differ. The fan-in cone of each new and changed register is
then copied from the new netlist, back to nets whose signature, or its
complement, the routed netlist already carries. A complement is taken with a
new inverter. Of equal routed nets the one driven by a cell that is no buffer
is used, so the patch taps a signal ahead of its hold buffers. Signatures that
are constant are never matched, since a rare event would look like a
constant. Equal signatures are not a proof. The equivalence of the routed ECO
netlist with the patched RTL is what proves the patch.

The comparison finds what the plan expects. The five ``w_edge_q`` registers
are new, and the five ``u_fill.result[15]`` registers are changed, since
their D inputs held a constant in 1.0. No other register differs. 19 cells
are copied (5 ``AO32x1``, 9 ``INVx1``, 4 ``NAND2x1`` and one ``OR2x2``), and
26 nets of the new netlist are found in the routed one, among them the four
clamp compares of each lane and the disocclusion test of each fill selector.

Functional change
~~~~~~~~~~~~~~~~~

The change stage removes the fill and adds the new registers as ``SDFHx1``
scan flops, as the scan stage would have made them, then the copied cells.
The changed registers take their new D nets, and the five gates that drove
the old constant D inputs, which nothing reads any more, are removed.

A ``w_edge_q`` register is slot state of stage W, so it takes a site by the
slice stage's rule: the next slot of its lane's W column, one row past the
last scripted register there. In the routed database the rows at the end of
each W column are full, and the next free stretch of the slot's own row lies
15 um to 100 um away, so the rule's search along that row would scatter the
flops across the band. The site is therefore the free place nearest to the
slot on its row or on the rows beyond it along the column, so that the column
keeps its bit order. The five sites lie 0.9 to 4.1 um from their slots (15
rows at most, lane 0). They are written to the ECO's own ``eco_sites.tsv``,
which the 1.0 flow never reads, and the slice report of the ECO layout reads
the 1.0 sites and these together.

Each new register hangs on the clock leaf of the register of its own gated
clock (the lane's W bank) that stands nearest, takes that register's scan
enable leaf, and goes in front of it in its chain: the new flop's SI takes the
net that fed the neighbour's SI, and its QN feeds the neighbour's SI. The
copied cells start at the mean place of the cells that they connect to. New
cells inside a lane fence join that lane's group, every cell of 1.0 is locked,
and the legalizer moves only the new cells. The nets whose pins changed lose
their wires, and the incremental global route gives them new routes.

Repair and route
~~~~~~~~~~~~~~~~

The repair stage times the change's endpoints in both modes at SS and FF on
placement estimates, since the new nets have no wires yet. The endpoints are
the register inputs that are new or that a new cell drives: the D inputs of
the new and changed registers and the scan links around every new flop, 62
pins with the spare field. A pin below a hold margin of 12 ps gets delay
buffers (``BUFx2``) at the pin, one at a time and at most six, so that no
other path is touched. The margin covers the wire that the router adds and
the spread between the flow's extraction and sign-off's. The stage stops if
setup at an endpoint is below 20 ps. It also writes a copy of its DEF without
wires, which the floorplan check reads as it reads the 1.0 placement.

The incremental global router routes only nets that change in its own
session. The nets that earlier stages left without wires are therefore
disconnected from one pin and connected again after the incremental route
starts, which marks them. The route stage then wires every net without wires
and keeps the rest. It fails on any router or antenna violation and on any
net left without wires. The finish stage places fill, checks supplies, port
buffers and constraints as the 1.0 finish stage does, and writes the changes
against 1.0.

Sign-off
~~~~~~~~

``signoff/fxe_eco1.toml`` includes the locked limits of the ECO level, which
are those of ``fxe``. Its ``[frozen]`` table compares the ECO layout with the
1.0 ``final.def`` and keeps pins, pin order, outline, placement and the clock
tree. Under ``except`` stand only the five removed gates and the new clock
sinks (``w_edge_q`` and the spare flops). Fill is not counted as a cell. The
ECO's own goals were set from the plan before the first whole ECO run: no 1.0
cell moved or resized, at most 300 cells added (five flops, up to eight gates
a lane, a delay buffer for each of about 60 new register inputs and a spare
field of up to 200 cells), at most 20 removed, and at most 500 nets rerouted,
about 1% of the block's nets. The committed spare list is held to the built
one by ``[[rebuilt]]``. Equivalence and the RTL check compare with the
patched RTL and its netlist.

Spare cells
-----------

Release 1.1 adds a field of spare cells to the routed database, so that a
later fix can be made in metal only. The spare stage
(``flow/eco1/spares.tcl``) reads the database of the functional change
(``e1_change``), adds the field and saves ``e2_spares`` for the repair and
route stages. It writes the list of spares to ``spare_cells.tsv`` in its
build folder, and the same list is kept in ``eco/spare_cells.tsv``. The stage
takes about 5 seconds.

Every cluster holds one cell of each kind below, all LVT:

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Connections
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - D tied low, SI and QN in a scan chain, SE on a ``scan_en`` leaf, CLK on a free-running ``clk_core`` leaf
   * - nand2
     - ``NAND2x1_ASAP7_75t_L``
     - inputs tied high
   * - nor2
     - ``NOR2x1_ASAP7_75t_L``
     - inputs tied low
   * - ao22
     - ``AO22x1_ASAP7_75t_L``
     - inputs tied low
   * - inv
     - ``INVx1_ASAP7_75t_L``
     - input tied low
   * - buf
     - ``BUFx2_ASAP7_75t_L``
     - input tied low
   * - tielo, tiehi
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - drive the cluster's tied inputs

One cluster can therefore make a flop with an enable (the AO22 and the
inverter as its hold mux), a 2-input function of either polarity (NAND2 or
NOR2, with the inverter) or a buffer. The NAND2 takes the high tie so that
both constants are at hand in every cluster. Cells are named
``spare_NN_KIND`` and their nets ``spare_NN_low``, ``spare_NN_high`` and
``spare_NN_scan``, so ``spare_*`` lists the whole field.

Placement
~~~~~~~~~

The stage finds the parts of the core from the floorplan: each slice channel
(``channel_N``) and lane region (``lane_N``), and the middle band, cut into
the loader strip west of the lane regions (``band_west``), the dispatcher's
column in the middle of the core below the centre lane (``band_centre``), the
packer strip east of the lane regions (``band_east``) and the rest of the band
(``band``). The gaps between pairs that hold rows follow (``gap_south``
between lanes 3 and 4; the north gaps have no rows). Each part is cut into
tiles of about 30 um on a side, and one cluster goes to the centre of each
tile:

.. list-table::
   :header-rows: 1

   * - Part
     - Size (um)
     - Clusters
   * - each channel
     - 20 x 42
     - 1 (5 in all)
   * - each lane region
     - 25 x 25
     - 1 (5 in all)
   * - ``band_west``, ``band_east``
     - 14 x 50
     - 2 each
   * - ``band_centre``
     - 25 x 25
     - 1
   * - ``band``
     - two pieces of 38 x 50
     - 2 each
   * - ``gap_south``
     - 69 x 42
     - 2

That gives 21 clusters of 8 cells, 168 cells and 18.4 um2 in all, about 0.4%
of the placed cells. Release 2.0, a new layout, places the same field on the
same targets before global placement, with its list in
``flow/lp/spare_cells.tsv`` (floorplan notes, Release 2.0). We chose the 30 um pitch so that every channel and
region gets its own cluster and every point of the rows has a spare of each
kind within about 40 um, a wire short enough to need no repeater. A 25 um
pitch would give each channel two clusters, but the band and the south gap
would take 14 clusters instead of 6, and the field would grow to 272 cells.

Each cell goes to the free site nearest its cluster's target. A spare of a
lane stays inside that lane's fence and joins its group (``lane_N``), and any
other spare stays outside every fence and joins no group. Every cell of the
input is locked while the legalizer checks the new cells, and the stage stops
if one of them moved. Without the groups the legalizer moved 80 spares out of
the fences, by up to 37 um.

The spare gates are marked ``dont_touch``, so that repair never removes them.
The flops are left free, because a ``dont_touch`` flop stops the clock tree
builder, and so are the tie cells, because the repair stage reconnects one pin
of every unwired net to mark it for the router. Spare gates drive nothing, so
``assign_lane_groups`` would take them out of their lane group. A later stage
that calls it must call ``join_spare_fences`` (``flow/eco1/spares_lib.tcl``)
after it.

Scan
~~~~

Each spare flop is stitched into the ``clk_core`` chain link that passes
nearest to it, counted as the detour that the link takes through the spare.
Only links that join two free-running registers directly are used, none of
them a synchronizer stage, so the spare shares a clock branch with both
neighbours and no chain end changes. The spare's SI joins the QN net of the
register before it, and its own QN drives the SI of the register after it.
CLK goes to the nearest leaf of the free-running tree (a clock buffer's net
that drives only register clock pins), and SE to the nearest leaf of the
``scan_en`` tree that has fewer than 24 loads.

The repair stage repairs hold on the new links, at the SI pin of each spare
and of each register after one. The tied D inputs have no timing path, so
they are left out of its endpoints. The report lists the links with
their chain, clock leaf and scan enable leaf, and the nets of the input that
the spares join (one QN net, one clock leaf and one ``scan_en`` leaf for each
flop, 61 nets, since two clock leaves take two spares each).

Results
~~~~~~~

The figures come from a run on the functional change's ``e1_change`` of
this release. A run on the routed 1.0 database with its fill removed put every
spare on the same site and stitched the same links. The report is
``reports/e2_spares.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spare cells
     - 168 in 21 clusters, 18.4 um2
   * - Utilization
     - 55.27% before, 55.35% after
   * - Density
     - 6.94 spares per 1,000 um2 of core
   * - Density by part (per 1,000 um2)
     - 9.5 in a channel, 12.7 to 12.9 in a lane region, 22.5 in ``band_west`` and ``band_east``, 12.9 in ``band_centre``, 8.3 in ``band``, 5.5 in ``gap_south``
   * - Largest distance from a core point to a spare of each kind
     - 52.1 to 52.9 um, at the top of a north gap between pairs
   * - Largest distance from a point of the rows
     - 37.7 to 38.7 um, at the bottom of ``gap_south``
   * - Registers in each ``clk_core`` chain
     - 1,090 to 1,092 before, 1,092 to 1,096 after
   * - Spares in each chain
     - 3 in chains 0, 1, 2, 3 and 7, 4 in chain 6, 1 in chains 4 and 5
   * - Cells of the input moved
     - 0

The distances are Manhattan, from every point of a 1 um grid to the centre of
the nearest spare. They differ by kind only by the cells' places in their
cluster.

On the output netlist the scan trace finds all 9 chains and 8,860 scan
registers, every one in a chain, and the shift simulation passes on every
chain. The floorplan check reads placement without wires, as at the 1.0
placement stage (on a routed DEF it stops at its routing layer test, the 1.0
layout's included), so the repair stage writes ``e3_placement.def`` for it.
There it passes utilization (55.36%), the halos, the lane fences (0 cells on
the wrong side), the ``scan_en`` tree (largest fanout 19) and all nine chains
with every scan register in one. Its chain test first followed only the last
buffer on a net, and lost seven chains at the hold buffers and repair
inverters that 1.0's route stage put beside the scan links. It now follows
every buffer and inverter branch (run r16).

We also took the output through the repair, route and finishing stages with
the tied D inputs left out of the repair's endpoints. The repair added 27
hold buffers, against 3 for the functional change alone, and every spare SI
then had at least 15 ps of hold slack on placement estimates. The router wired
the 167 changed nets with no violation or antenna fault, and the scan trace
and shift simulation pass on the final netlist.

Release 1.2: phase reset value
------------------------------

Release 1.2 changes the reset value of the phase field from 128 to 0 as a
metal-only ECO on the routed release 1.1 database. The frozen sources of
releases 1.0 and 1.1 stay as they are, so make rebuilds both databases
exactly, and the ECO reads ``build/eco1/pnr/final.odb``. The RTL, model and
testbench changes are the patches ``eco/eco2_rtl.patch``,
``eco/eco2_model.patch`` and ``eco/eco2_bench.patch``, which make applies
after the three of release 1.1 to a copy in ``build/eco2/src``
(``make eco2-sources``). The copy is synthesized with the frozen script
(``build/eco2/synth/fxe.v``). The level has the design file
``eco/fxe_eco2.json`` and the sign-off configuration
``signoff/fxe_eco2.toml``. ``make eco2-gds`` runs the stages below in
``build/eco2/pnr`` in under a minute on eight threads, the GDS included.

.. figure:: images/fxe_eco2_change.png

   The change: the four patched registers in red, the spares that serve
   them in blue, and the wires of the 16 rewired nets by layer. Cluster 16
   is at the top, cluster 15 at the bottom.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Saves
   * - netlist comparison
     - ``flow/eco2/compare_netlists.py``
     - ``functions.json``, ``reports/compare.rpt``
   * - spare rewiring
     - ``flow/eco2/patch.tcl``, ``flow/eco2/plan_spares.py``
     - ``p1_patch``, ``spare_patch.tcl``, ``spare_cells.tsv``,
       ``reports/spare_plan.rpt``, ``reports/p1_patch.rpt``
   * - route on M2 to M5
     - ``flow/eco2/route.tcl``
     - ``p2_route``
   * - final checks and timing
     - ``flow/eco2/finish.tcl``
     - ``final``, ``placement.def``, ``reports/eco2_changes.rpt``

Netlist comparison
~~~~~~~~~~~~~~~~~~

The comparison of release 1.1 pairs registers by their full name, but
synthesis appends a suffix that carries the reset value
(``$_SDFFE_PP1P_`` becomes ``$_SDFFE_PP0P_``), so that script would find
four registers added and four lost. Release 1.2 has its own comparison,
which pairs registers by their RTL name, the instance name without that
suffix. It reads the signature code of the release 1.1 script and leaves
that script and its result as they are. The spare flops are set aside.

For a register whose next state changed, the new next state must lie inside
the old one, and the term that it drops, ``R = old_D & !new_D``, must be
carried by a routed net, so that ``new_D = old_D & !R``. Every routed net
with the signature of ``R`` or of its complement is listed, and the stage
stops otherwise. The comparison of the release 1.1 layout with the release
1.2 netlist finds 8,839 registers paired, none added or lost and four
changed, as the plan expects:

=========================== ========== =============================== ========================
register                    clock      R, active high                  R, active low
=========================== ========== =============================== ========================
``u_ring.segment_q[7]``     clk_ring   ``_08715_``, ``net82``          ``_24479_``
``u_ring.shadow_q[7]``      clk_ring   ``_08715_``, ``net82``          ``_24479_``
``u_ring.pending_q[7]``     clk_core   ``_19335_``, ``net916``         ``_11403_``, ``net917``, ``net918``
``u_dispatcher.phase_q[7]`` clk_core   ``_19335_``, ``net916``         ``_11403_``, ``net917``, ``net918``
=========================== ========== =============================== ========================

``R`` is the synchronized ring reset for the two ring registers and the
core's stretched reset for the other two. Equal signatures are not a proof.
The equivalence of the routed ECO netlist with the twice-patched RTL is
what proves the patch.

Spare rewiring
~~~~~~~~~~~~~~

The planner maps each patch onto free spares of release 1.1, that is spares
whose inputs are all on their cluster's tie nets. There are two ways to
build ``old_D & !R``: a spare inverter on ``old_D`` and a spare NOR2 with the
active-high ``R``, or a spare AO22 with ``old_D`` and the active-low ``R`` on
A1 and A2, B1 and B2 staying on the low tie. An AO22 is positive in every
input, so it never takes the active-high reset. The planner takes pairs of a
register and a way nearest first over all four registers, the cost of a way
being the distance from the register to its farthest spare, and an AO22
first on a tie. The reach is 40 um (Manhattan, between cell origins), and a
register with no free spare of a kind that it needs within reach stops the
stage with its name.

A net whose pins change loses its wires and is routed again. The planner
therefore taps only nets whose release 1.1 wires lie on M1 to M5, and of
those the one with a pin nearest to the spare. ``net916`` and ``net918``
run on M6 and M7 and are never taken. The patch stage reads each rewired
net's wires from the database again and stops on one above M5.

The stage moves pins only. The spares are dont_touch, so the mark is taken
off for the move and put back after it. No cell is added, removed, moved,
resized or turned, and fill stays. The rewired nets lose their wires and get
global routes on M2 to M5. The stage writes the release 1.2 spare list,
which marks each used spare with the register that it serves, to its build
folder, and ``eco/eco2_spare_cells.tsv`` holds the same list. The list of
release 1.1 stays as that release wrote it.

Route
~~~~~

The rewired nets are held to M2 to M5 by the router's own layer setting
(tools/, ``hook_net_layers``), with M1 for pin access, and routed in detail
with the design's top layer. The guides alone did not keep them there, and
with M5 as the router's top layer every net with wire above M5 would be
routed again (run r19). The stage fails on any router or antenna violation,
on a net left without wires and on a rewired net with wire above M5. The
finish stage checks placement, supplies and constraints, compares every
cell's master, place and orientation with release 1.1, fill included, and
stops on any difference. It times the four registers with extracted wires
before and after the change and stops below 20 ps of setup or 5 ps of hold.
It writes a copy of its DEF without wires and fill for the floorplan check.

Sign-off
~~~~~~~~

``signoff/fxe_eco2.toml`` includes the locked limits of the level, which
are those of ``fxe``. Its ``[frozen]`` table compares the ECO layout with the
release 1.1 ``final.def`` and keeps the base layers (every cell, fill
included, with its master, place and orientation), pins, pin order, outline
and clock tree, and the wires and vias on V5, M6, V6, M7, V7, M8, V8 and M9,
with no exception. Its goals were set from the plan before the first ECO
run: no cell added, removed, moved or resized, and at most 100 nets
rerouted. The committed spare list of release 1.2 is held to the built one
by ``[[rebuilt]]``. Equivalence and the RTL check compare with the
twice-patched RTL and its netlist.

Results
~~~~~~~

Run r20 gave SIGNOFF PASS on ``fxe_eco2`` with its ``[frozen]`` table and
goals: 0 changes in each of the 13 frozen items, no cell added, removed,
moved or resized, and 16 nets rerouted against the cap of 100.

=========================== ===================== ======= ===================
register                    spares                cluster tap net (top metal)
=========================== ===================== ======= ===================
``u_ring.segment_q[7]``     AO22                  15      ``_24479_`` (M5)
``u_ring.shadow_q[7]``      INV, NOR2             15      ``net82`` (M4)
``u_ring.pending_q[7]``     INV, NOR2             16      ``_19335_`` (M3)
``u_dispatcher.phase_q[7]`` AO22                  16      ``net917`` (M4)
=========================== ===================== ======= ===================

The spare gates and their wires take 50 to 125 ps of setup slack at the four
registers, which had 446 ps and more, and add as much hold margin (run r19).
The path from ``shadow_q[7]`` to ``pending_q[7]``, the ring-to-core crossing
with its 1 ns maximum delay, is now the worst setup path of the shift mode
(+804.6 ps at SS). Every other worst path is that of release 1.1, and setup
and hold stay at +29.7 and +7.2 ps.
