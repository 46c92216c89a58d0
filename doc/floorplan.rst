Floorplan
=========

The block is one flat ASAP7 level, ``fxe``. Its layout follows the data flow of
the search lanes: each lane's SRAM pair sits on the north or south core edge, the lane's
pipeline registers stand in the channel between the two banks and in a fenced
region in front of the channel mouth, and the shared units fill the middle band.
The flow scripts find every object by query and take every size from one
settings file, so the outline can be fixed at RTL freeze from the measured cell
area without editing the stages.

Outline
-------

The outline is frozen at RTL freeze so that standard cells, taps and macros
fill 56% of the core on the routed design, and it never grows after that.
The settings compute it in one place from the figures below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Site
     - 0.054 x 0.270 um
     - ASAP7 7.5-track site
   * - Standard cells
     - 6,436.7 um2
     - measured on the routed design of run r07 (clock tree, hold and port buffers included)
   * - Taps
     - 90 um2
     - measured on the floorplan, rounded up
   * - Macros
     - 7,022.4 um2
     - ten banks of 16.72 x 42.0 um
   * - Core area
     - 24,203 um2
     - the sum of the three over 0.56, rounded up to whole rows
   * - Core width
     - 180.36 um (3340 sites)
     - three pairs of 53.44 um and two ring gaps of 10 um
   * - Core height
     - 134.19 um (497 rows)
     - core area over width, rounded up to whole rows
   * - Aspect ratio
     - 1.344
     - within the allowed 1 to 1.5
   * - Core to die margin
     - 2.16 um
     - 8 rows, 40 sites and 45 M4 tracks, so the core origin is on every grid
   * - Die
     - 184.68 x 138.51 um
     -

Before the freeze the outline was sized from the five-lane synthesis area
times 1.215, the ratio of placed to synthesized cell area at four lanes, which
gave 129.06 um of height. The clock tree, the port buffers and hold repair
then added 10% to the placed area, so the frozen core is 5.1 um taller.

SRAM pairs
----------

Every lane owns two ``fakeram_256x64`` banks (16.72 x 42.0 um). All their pins
lie on the left edge of the LEF on M4. The read data pins take the bottom
18.2 um, the write data the next 18.2 um, and the address, enables and clock the
top 4 um. The banks of a pair face each other across a 20 um channel, so a pair
is 53.44 um wide. Bank 0 is the west bank of every pair.

The floorplan stage reads the lane count from the netlist. It groups the
``fakeram_256x64`` instances by the lane number in their names and takes the
pair sites listed for that count in the settings. A count without an entry, or a
bank count other than two for each site, stops the stage. Five lanes give this
arrangement:

.. list-table::
   :header-rows: 1

   * - Lane
     - Site
     - Bank 0
     - Bank 1
   * - 0
     - north edge, west corner
     - MY
     - R0
   * - 1
     - north edge, centre
     - MY
     - R0
   * - 2
     - north edge, east corner
     - MY
     - R0
   * - 3
     - south edge, west corner
     - R180
     - MX
   * - 4
     - south edge, east corner
     - R180
     - MX

Four lanes take the four corners in the order north-west, north-east,
south-west, south-east, as in the plan.

The orientations put the pin edges toward the channel, the read pins toward the
die centre and the address and clock pins at the outer end. North and south
banks therefore differ by a flip in y. Corner pairs are flush with their west or
east core edge, and the centre pair is centred on the core. In y each bank
stands as close to its north or south core edge as the M4 track grid allows
with its pins on tracks (0.042 um from the north edge, 0.024 um from the south).
Its x origin is on the site grid.

A halo of 2 um around every bank stays free of rows. The channel therefore has
rows 16 um wide, which is above the 14 um below which a row gets no tap, and
671 um2 of row area. The 10 um gaps between the north pairs keep only 6 um
between halos, so their rows are removed by the tap step and the gaps carry
wires only.

Lane regions
------------

Each lane is fenced to its channel plus a region directly in front of the
channel mouth. The fence is exclusive, so other units stay out, and the lane's
cells must stay in. Lane cells are found by name (``g_lane[N].u_lane`` and
``g_lane[N].u_fill``) and, because synthesis names most gates without their
module, by connection: a gate belongs to a lane when everything it drives ends
in that lane. The assignment is repeated after every step that adds buffers,
because new buffers belong to no group and the legalizer would push them out of
the fence.

The regions are sized from the lane's measured cell area. At four lanes each
lane placed about 160 um2 in its channel and 400 um2 in its region, in regions of
1,295 um2, so the regions stood two thirds empty and pushed the shared units
into a crowded centre. A region now holds the lane's 390 um2 at about 65% of its
row area.

- The middle band between the north and south pairs is 45.0 um high. North
  lanes take its upper half and south lanes its lower half, 22.68 um and
  22.14 um after rounding to rows.
- A region box of 630 um2 is 27.68 um wide. It loses about 25 um2 to the bank
  halos, which leaves about 600 um2 of rows.
- The box is centred on the mouth, but kept clear of an 8 um strip on the west
  edge and one on the east edge. At this width the strips are not reached.

.. list-table::
   :header-rows: 1

   * - Lane
     - Channel x (um)
     - Region (um)
     - Region rows
   * - 0
     - 16.72 to 36.72
     - x 12.85 to 40.53, y 64.26 to 86.94
     - 602 um2
   * - 1
     - 80.17 to 100.17
     - x 76.30 to 103.98, y 64.26 to 86.94
     - 602 um2
   * - 2
     - 143.62 to 163.62
     - x 139.75 to 167.43, y 64.26 to 86.94
     - 602 um2
   * - 3
     - 16.72 to 36.72
     - x 12.85 to 40.53, y 42.12 to 64.26
     - 587 um2
   * - 4
     - 143.62 to 163.62
     - x 139.75 to 167.43, y 42.12 to 64.26
     - 587 um2

Coordinates are from the core origin. Box edges lie on row boundaries, so a row
that a bank edge cuts is wholly inside the fence. The shared units have the rest
of the band and the south gap between lanes 3 and 4 (about 70 x 42 um). The
tile loader takes the west edge of the band, the output packer the east edge and
the dispatcher the middle, below lane 1.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (from the die origin)
   * - ``tile_*``
     - west
     - the band between the pairs, y 46.18 to 87.18 um
   * - ``result_*``
     - east
     - the same band
   * - ``ring_*``
     - north
     - the gap between the north pairs nearest the middle of the edge, x 121.05 to 127.06 um
   * - ``clk_*``, ``rst_*``, ``scan_*``
     - south
     - between the south pairs, x 57.60 to 127.06 um

Horizontal pins are on M4 and vertical pins on M5. The two north gaps lie at
the same distance from the middle, within a site, and the script takes the
nearer one, which is the east gap. The six ring pins need about 0.3 um of it.
At four lanes the north pins take the single gap between the two north pairs.

Channel mouths
--------------

Every net between the channel registers and the lane region crosses the mouth:
read data (128 bits), the write broadcast from the loader (146 bits), the
search address and control, the gated clocks, ``scan_en`` and the scan chain.
That is about 300 nets, and the lane logic that the placer puts into the
channel adds about 100 more. At four lanes the report counted the route guide
boxes that cross the mouth, not the nets. The router gives a net several boxes
on M3 where it reaches pins, so 476 boxes at lane 0 were 225 nets. The real
use at that mouth was 225 of 555 M3 tracks (41%), 144 of 416 on M5 and 86 of 312
on M7. The report now counts each net once on each layer.

The router still takes M3 first, because it is the lowest vertical signal layer,
and M3 also carries the connections of the cells in the channel rows. The
global route therefore takes half of the M3 capacity away over each channel and
10 um in front of its mouth, so that the long runs from the bank pins to the
region move to M5 and M7 and M3 keeps room for the hold buffers at the bank
inputs. On one five-lane placement, lane 0 crossed on 225, 127 and 68 nets
(M3, M5, M7) without the cut, 205, 134 and 81 with half of M3 taken, and 173,
170 and 95 with 70% taken. The router left 17, 20 and 29 gcell edges over their
reduced capacity (all with free tracks), most of the extra ones at the mouths,
so we keep the cut at half. The channel stays 20 um wide, because a wider
channel would widen the core by three times as much.

Routing layers
--------------

Signals route on M2 to M7. M1 carries only cell pins and rails, and M8 and M9
carry only the supply mesh. Clock nets route on M4 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um (two rows)
   * - M5
     - straps
     - 0.12 um
     - 5.4 um
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
   * - M7
     - sparse straps
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh, M9 straps are the block supply pins
     - 1.6 um
     - 21.6 um

The banks' supply pins are horizontal M4 stripes every 0.77 um across their
whole width. Each bank gets its own grid of M5 and M6 straps at the core pitch.
Three M5 strap pairs are centred on the 16.72 um width, so the longest M4 run to
a strap is 2.8 um and no M5 run over a bank is longer than one M6 pitch. The M7
pitch of 10.8 um puts at least one VDD and one VSS strap over every bank, which
joins the bank grid to the mesh.

Vias between M6 and M7 are cut at a pitch of 0.078 um, which keeps the 0.032 um
cuts 0.046 um apart (the deck asks for 0.045). Vias between M8 and M9 are cut at
0.114 um. M8 and M9 have no resistance in the kit's files, so the IR estimate
sets them to 8.4 and 8.9 mohm.

IR estimate
~~~~~~~~~~~

The floorplan stage solves the grid alone, with 3 mW in each SRAM at 0.70 V and
no standard-cell current, fed from the M9 straps. The result is an estimate,
because the SRAM current is an abstract figure.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of supply
   * - VDD
     - 10.9 mV
     - 1.56%
   * - VSS
     - 10.8 mV
     - 1.54%

The limit is 2% on each rail. The sign-off IR check with the cell power still
has to be run on a routed database.

Slice placement
---------------

Before global placement the slice stage puts each lane's pipeline registers in
bit-ordered columns and fixes them. One table in the settings lists the groups
as patterns on the register names. A group that matches no register stops the
stage. The sites are written to ``slice_sites.tsv`` in the build folder, and the
slice report compares any later database with them.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Where
   * - rd0, rd1
     - ``rd0_q``, ``rd1_q``
     - west and east channel columns, bit i on the row of ``rd_out[i]`` of bank 0 and bank 1
   * - wr_data
     - ``wr_data_q``
     - centre channel column, bit i on the row of ``wd_in[i]``
   * - a_addr, wr_addr, wr_en
     - ``a_addr_q``, ``wr_addr_q``, ``wr_en_q``
     - channel columns on the rows of ``addr_in`` and ``we_in``
   * - a_ctrl, a_pos_x, a_pos_y
     - ``a_valid_q``, ``a_trip_q``, ``a_en_q``, ``a_pos_x_q``, ``a_pos_y_q``
     - channel columns, stacked inward from the last address or write data pin
   * - i1, i2, i3, p1, p2, w
     - every ``<stage>_<field>_q``, valid and trip included
     - region columns at a 2.7 um pitch, centred on the mouth, from the mouth outward in stage order, each group going on where the last one ended

Channel columns stand 0.4 um inside the halo edges and in the middle, which
leaves about 11 um of each channel row for logic and the hold buffers at the
SRAM inputs. The slice registers stay fixed through placement. Every scripted
register must end within two rows of its site, and neighbouring bits of a column
must keep their order.

Scan
----

After the floorplan every ``DFFHQNx1``, ``x2`` and ``x3`` is replaced by its
``SDFH`` twin of the same drive in the database, with SE on ``scan_en``. The
tools insert no scan cells on this kit. Flops with an asynchronous reset have no
scan twin and stay off the chains.

After the first global placement the chains are stitched by location. The
registers of each clock are split at the median of the wider side until there
are as many parts as chains: eight on ``clk_core`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and one on ``clk_ring`` (``scan_in[8]`` to
``scan_out[8]``). Each chain runs up the west half of its part and back down the
east half, one clock branch at a time. The registers behind each clock gate,
and the free-running ones, are taken together in that location order, so a
link changes branch only where the chain moves on to the next gate. A link
between two branches carries their skew as hold and needs hold buffers. A chain
never ends on a synchronizer stage: the last register that is
none is moved to the end. Chains connect QN to SI, so every stage inverts. The
order is written to ``scan_chains.tsv`` in the build folder for the shift
simulation.

The placer's own repair would buffer ``scan_en`` by fanout alone, so the net is
held during global placement. It then gets a tree by location, each buffer at the
centre of at most 24 loads. From release 2.1, where ``scan_en`` is timed, the
clock gates' test enables get a tree of their own from the port, because a
gate checks its test enable against its own clock pin, which the clock tree
reaches about 200 ps before the registers' mean.

Placement
---------

Global placement is timing driven at a target density of 0.68. Design repair
and detailed placement follow. The stage fails on an illegal placement, an
unconnected supply pin or an unconstrained endpoint. It then reports
utilization, each lane's cell area and row area in its channel and region, and
the global route demand at each channel mouth, counted as the nets whose route
guides on M3, M5 and M7 cross the mouth line between the banks.

Checks
------

The floorplan check holds the placed DEF to the settings. It fails on any of
these:

- a core size other than the settings' or an aspect ratio outside 1 to 1.5
- a core other than the frozen outline, or placement utilization above 57%
  (the 56% itself is held on the routed design by the target check of the
  project's own checks)
- a lane count without pair sites, a bank count other than two for each pair
  site, or a bank off its site, orientation or site grid
- a cell within the halo of a bank, on the wrong side of a lane fence, or a
  row narrower than 14 um
- a port off its edge or stretch
- a signal pin or wire above M7
- a plain flop left, a chain that does not run from ``scan_in[k]`` to
  ``scan_out[k]`` on one clock, a chain that ends on a synchronizer stage, a
  scan register in no chain, or a ``scan_en`` net with more than 24 loads

The chain test follows every buffer and inverter branch of a register's
output, since after hold repair a scan link can pass an inverter pair and the
same output can feed hold buffers of functional paths. It therefore also
reads the placement of the release 1.1 ECO, which stands behind the routed
release 1.0 design (ECO notes).

Results
-------

These figures come from the five-lane netlist through detailed placement, in
the closure run r13 (commit ``f53ec13``), whose placement the release run r15
repeated exactly. The IR figures are estimates, because they rest on the
abstract SRAM current.

.. list-table::
   :header-rows: 1

   * - Figure
     - Five lanes
   * - Core
     - 180.36 x 134.19 um, aspect ratio 1.344 (frozen)
   * - Utilization after placement (cells, taps, macros)
     - 53.5% (5,835 + 90 + 7,022 um2)
   * - Placed cells, taps and macros aside
     - 34,564
   * - Lane cell area in channel
     - 193 to 201 um2 of 671 um2 of rows (29 to 30%)
   * - Lane cell area in region
     - 384 to 389 um2 of 601 to 608 um2 of rows (64%)
   * - Other units' cells in a lane fence
     - 0 (a cell of another unit that joined a lane's group counts as the lane's)
   * - Mouth nets on M3, M5, M7
     - 176 to 196, 111 to 130, 68 to 74 (32 to 35%, 27 to 31%, 22 to 24% of tracks)
   * - Gcell edges over their reduced capacity
     - 15, all with free tracks
   * - Worst negative slack after placement
     - none (setup met with ideal clocks)
   * - Worst IR drop, grid and SRAMs only (estimate)
     - 0.56% on VDD, 0.65% on VSS
   * - Scan chains
     - 8 x 1,090 or 1,091 on ``clk_core``, 107 on ``clk_ring``
   * - ``scan_en`` tree
     - 546 buffers
   * - Slice registers beyond two rows
     - 0

The floorplan check and the slice report pass on this placement. The same
scripts on the four-lane netlist (25,589 cells) choose the four corner sites
and place it in the same outline at 42.7%, where the floorplan check also
passes (commit ``6d81cbf``). The check fails, as it should, on a copy of the
placed DEF with the lane 4 bank 1 removed (``macro_count`` and
``macro_site``).

The clock tree, routing and the sign-off timing of this floorplan are covered
in the clocking notes.

Legalization
------------

Every legalization of the flow writes its moves, largest first, with each
cell's group and what lay under its place before
(``reports/5_displacement.rpt``, ``6_displacement*.rpt``,
``7_displacement.rpt``). On the first layouts the legalizer after global
placement moved cells by up to 113 um and stretched the placed wire length by
20%. The largest moves had three causes.

- Repeaters that timing-driven global placement inserts on the loader's
  write broadcast, placed along the route between two lanes, joined the fence
  of the one lane they fed and were dragged up to 113 um into it. A cell that
  is not named for a lane now joins a fence only if placement put it within
  5 um of that fence.
- The logic in front of the bank pins (enables, address and data inverters)
  joined no fence, because a bank did not count as a load of its lane. It was
  placed beside the bank pins in the channel and then pushed out through the
  mouth, about 50 um. Banks now count as lane loads.
- Cells of other units that global placement put inside a fence, beside the
  lane cells they connect to (repeaters shared by two lanes, the dispatcher's
  per-lane constants), were pushed out through the mouth too. A cell inside a
  fence that shares a net with a cell of that lane, or drives one through
  logic, now joins that lane.

.. list-table::
   :header-rows: 1

   * - Legalization
     - Before (run r10)
     - After (run r11)
   * - After global placement, largest move
     - 113.0 um
     - 44.5 um
   * - After global placement, mean move
     - 2.07 um
     - 0.36 um
   * - After global placement, cells moved over 10 um
     - 1,383
     - 138
   * - Placed wire length added by legalization
     - 20%
     - 2%
   * - Clock stage, largest move (three legalizations)
     - 90, 30 and 114 um
     - 45, 6 and 46 um
   * - Routing stage, largest move
     - 98 um
     - 1.6 um

The 25 largest remaining moves, all over 40 um, are mostly repeaters on the
write broadcast between the tops of two north channels. Global placement sets them on the straight
line between the channels, in the gaps between pairs and along the banks'
top edge, where there are no rows, and the legalizer moves them about 44 um
down to the band. A placement blockage over the two gaps was tried, and
global placement did not take it into account (same moves), so it was not
kept.

Release 2.0
-----------

Release 2.0 is a new layout of the gated RTL inside the outline of release
1.2 (``flow/lp/``). The stages that it shares with release 1.0 (power grid,
scan registers, slice placement, routing) run the release 1.0 scripts on its
own build folder, and its own stages differ as follows.

- The floorplan reads the die from the routed release 1.2 DEF, the core from
  the extent of its rows, and the 295 signal pins with their layers, shapes
  and places, and stops if the die or core that it builds differs. The 56%
  that set the outline at RTL freeze is not applied again, so utilization
  falls with the cell area (54.0% routed, run r25).
- The five ``w_edge_q`` registers of release 1.1 stand in their lanes' W
  columns, placed by the slice script like every other W-stage register.
- The spare field of release 1.1 (21 clusters of eight cells on the same
  targets, in every channel, lane region and the middle band) is placed
  before global placement, each cell on the free site nearest its target,
  and held there. The placement stage writes its list, which
  ``flow/lp/spare_cells.tsv`` holds.
- The legalizer's long moves were taken at their cause (run r24). The 144
  nets of the write broadcast that reach the channel registers of two or
  more lanes are held from the placer's own repair, and after global
  placement each lane gets one ``BUFx2`` for each such net on the band side
  of its mouth, named for that lane so that the repair buffers behind it
  join the lane too. The dispatcher's per-lane copies (``g_constants[N]``)
  and any register outside the lanes whose loads all lie in one lane join
  that lane before global placement. Cells moved over 10 um fell from 138
  to 12, of which one is a repeater of global placement at the top of lane
  1's channel (55.7 um) and eleven are cells of 10 to 13 um inside the lane
  fences.
- The lane regions now hold 128 registers and five gates a lane of the
  dispatcher and fill to 71 to 72% of their rows (65 to 66% before).

Release 3.0
-----------

Release 3.0 lays out the release 3.0 netlist at 0.833 ns with the stages of
release 2.0 (``flow/hs/``): the same outline and pins read from release
1.2, the same fences, slice columns and spare field (list in
``flow/hs/spare_cells.tsv``), and the same write broadcast buffers at the
channel mouths. The slice script's patterns take the registers that the new
stage boundaries make (``i2_slope``, ``p1_phase``, ``p2_low`` and the rest),
and the slice report holds 95 groups. Two steps differ.

- The placement stage repairs setup after legalization, with a margin of
  10 ps, and legalizes again. At 0.833 ns the loop's cones are sized there
  already, so the tree starts from legal cells close to timing. The second
  legalization moved one cell by more than 10 um (21.9 um).
- Reports of the worst slack by loop stage after placement, the tree,
  global route, detailed route and recovery (``reports/*_stage_slack.rpt``,
  ``scripts/report_stage_slack.tcl``).

Utilization of the release 1.2 core is 55.16% routed (6,238 um2 of cells,
89 of taps and 7,022 of SRAMs over 24,203 um2).

Open in release 3.0: 29 cells move more than 10 um in the first
legalization (12 in release 2.0), at most 51.7 um. Sixteen are inverters and
buffers that timing-driven global placement and the repair after it add at
0.833 ns (``rebuffer*``, ``load_slew*``), and two more are a scan enable
tree buffer and an inverter. Each was placed on a bank or inside a lane
fence while its loads leave the lane, so it joins no lane group and the
legalizer moves it out. The other eleven are gates of 10 to 12 um inside
the fences of lanes 0, 2 and 3.

Release 4.0
-----------

Release 4.0 is the four-lane part with eight SRAMs, in an outline of its
own (``flow/l4/``). Its floorplan stage is new, and every later stage runs
the release 2.0 script on the release 4.0 build folder.

Outline. We kept release 1.2's core height of 134.19 um (497 rows), so
that the band between the north and south pairs, the lane regions in it
and the pitch of the pins on the west and east edges are those of the
five-lane parts, and derived the width from the first routed four-lane
layout (run r31). Its 4,719 um2 of cells, 84.5 um2 of taps and 5,617.9 um2
of SRAMs fill 56% of a core 138.68 um wide, which needs a die of
19,807 um2. The ceiling of 19,600 um2 stands, so the core is the widest
whole number of sites that keeps the die under it:

============================== ==========================================
die                            141.48 x 138.51 um, 19,596.4 um2
core                           (2.16, 2.16) to (139.32, 136.35) um,
                               137.16 x 134.19 um, 18,405.5 um2
aspect ratio of the core       1.022
utilization when routed        56.62% (run r31) and 56.66% (run r32),
                               over the 56% that the ceiling does not
                               allow
============================== ==========================================

A square core would give the most core for the ceiling, and it is only
4 um2 larger, so the height stays at release 1.2's. The outline is frozen in
``flow/l4/setup.tcl`` (``outline_frozen``), the floorplan check holds the
core to it, and the layout check holds the die and core and reports
utilization.

Pairs and band. Lane 0 stands north-west, lane 1 north-east, lane 2
south-west and lane 3 south-east, each pair flush with its two core edges,
with release 2.0's 20 um channel, orientations, 2 um halos and
pin-facing registers in the channel. The gap between the pairs is 30.26 um
on both edges. The band between the pairs runs from 44.18 to 94.32 um
(50.1 um), and each lane region (628 um2 north, 621 um2 south, about a
half band high) stands in front of its channel mouth. The loader sits
against the west edge, the dispatcher in the centre and the packer
against the east edge, where their ports are; placement puts them there
without fences. The ring node takes the north gap and the clock tree starts
in the south gap, where the clock, reset and scan pins are.

Pins. Every signal pin keeps its edge, layer (M4 on the side edges, M5 on
the north and south edges), shape and order along the edge from the routed
release 1.2 database, and the pins of an edge are spread evenly over the
stretch that it may use, each on a track of its layer:

====== ====== ==================== ==========
edge   pins   stretch (um)         pitch (um)
====== ====== ==================== ==========
west   133    46.18 to 92.32       0.347
east   133    46.18 to 92.32       0.347
north  6      57.60 to 83.86       4.377
south  23     57.60 to 83.86       1.142
====== ====== ==================== ==========

Release 1.2's side pins stood 0.096 um apart at the closest, so the
spread pins leave more room at the band's edge. Sign-off keeps
``pin_order`` against the release 1.2 database.

Power grid. The grid is that of release 1.0 laid anew over the new core:
M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 at 10.8 um, the M8 and M9
mesh at 10.8 um with the supply pins on M9, and the macro grids on the
eight SRAMs.

Placement. The lane regions fill 70.0 to 73.3% of their rows after global
placement (71 to 72% in release 2.0), and the channels 30 to 33%. Four
cells moved more than 10 um in the first legalization (12 in release 2.0),
at most 16.0 um: two scan enable buffers and a repair inverter that global
placement set on a bank, and an inverter inside lane 1's fence.

Release 5.0
-----------

Release 5.0 is the four-lane part of release 4.0 on half-width SRAMs
(``flow/m32/``). Each window bank is two ``fakeram7_256x32`` macros of
8.36 x 42.0 um, a low half for bits 31:0 and a high half for bits 63:32,
so the block holds sixteen halves. The die, core and pins are release
4.0's, and sign-off holds them to its routed database. The floorplan stage
and settings are new, and the lane geometry now takes the order of macros
and channels in a corner from the settings (``bank_columns``).

Corners and columns. Each lane keeps its corner (lane 0 north-west, lane 1
north-east, lane 2 south-west, lane 3 south-east), flush with two core
edges. From west to east a corner holds the low half of bank 0, channel 0,
the high half of bank 0, the low half of bank 1, channel 1 and the high half
of bank 1. The two banks stand back to back with their pinless sides
together, and each bank's halves face each other across a channel of their
own. Four halves and two 10 um channels give 4 x 8.36 + 2 x 10 = 53.44 um,
the width of a release 4.0 pair, so the gaps between corners (30.26 um),
the band (44.18 to 94.32 um) and the north and south pins (57.60 to
83.86 um) stay where they were.

Each half keeps release 4.0's orientation rule, read pins toward the band
(design review, G3). A half west of its channel has its pins on its east
edge, and a half east of it on its west edge. In the macro's LEF the 75
signal pins stand on the west edge on M4 at a 0.528 um pitch, with the read
data lowest (y 0.048 to 16.416 um), then the write data, the address and
enables, and the clock at the top (41.424 um). The orientations therefore
put the read pins nearest the band. The x of each half's origin, from the
die origin:

=========== ======== ============= ============= ============= =============
corner      y (um)   low 0         high 0        low 1         high 1
=========== ======== ============= ============= ============= =============
north-west  94.32    2.16 MY       20.52 R0      28.88 MY      47.24 R0
north-east  94.32    85.87 MY      104.23 R0     112.59 MY     130.95 R0
south-west  2.184    2.16 R180     20.52 MX      28.88 R180    47.24 MX
south-east  2.184    85.87 R180    104.23 MX     112.59 R180   130.95 MX
=========== ======== ============= ============= ============= =============

A half is 154.8 sites wide, so of two halves that stand back to back only
one can start on the site grid. The floorplan check therefore holds every
half to its computed site and orientation without the site-grid test for
this part (``macro_site_grid`` 0). Releases 1.0 to 4.0 keep the test.

Channels. The channel boxes, from the die origin:

====== ================= ================= =================
lane   channel 0 x (um)  channel 1 x (um)  y (um)
====== ================= ================= =================
0      10.52 to 20.52    37.24 to 47.24    94.23 to 136.35
1      94.23 to 104.23   120.95 to 130.95  94.23 to 136.35
2      10.52 to 20.52    37.24 to 47.24    2.16 to 44.28
3      94.23 to 104.23   120.95 to 130.95  2.16 to 44.28
====== ================= ================= =================

Rows and taps. Every half keeps a 2 um halo on all sides. On its pinless
sides the neighbouring half or the core edge stands there, so no row is
lost to it. A channel's rows are 6.0 um wide, 10 um less two halos.
Release 4.0's tap step removes every row under 14 um, which would leave
the slice registers without sites, and channels wide enough for 14 um rows
(18 um) need 138.88 um for two corners against the frozen 137.16 um core
(design review, G1). The tap step therefore keeps rows down to 5.0 um
(``channel_row_min_width``), and the 14 um rule now holds everywhere
except in the slice channels and their mouths. A tap cell
(``TAPCELL_ASAP7_75t_R``, placed as an endcap) stands at both ends of every
row, so no channel cell is more than 6 um from a tap, against the tap
distance of 25 um in the settings. The floorplan inserts 3,618 endcaps and
591 tap cells and leaves 1,809 rows after the 16 halves cut 497 of them.
The floorplan check finds no row under 14 um outside the channels and
their mouths (within a halo and a row of the halves), 1,312 channel rows
of at least 5 um, and none of them without a tap at each end.

Fill. Each lane's fence is its two channel boxes and release 4.0's region
(630 um2 in the settings, 628 um2 north and 621 um2 south). After global
placement of the final layout:

================================ ======================== ========================
figure                           release 4.0              release 5.0
================================ ======================== ========================
channels a lane                  one of 20 um             two of 10 um, 250.2 um2
                                                          of rows each
lane cells in the channels       200 to 220 um2,          208.0 to 210.1 um2 of
                                 30 to 33%                500.4 um2, 41.6 to 42.0%
lane cells in the region         70.0 to 73.3% of rows    429 to 440 um2,
                                                          73.7 to 76.3% of rows
================================ ======================== ========================

The largest legalization move after global placement is 25.4 um (mean
0.31 um), and 16.4 um at the clock stage.

Slice placement. The pin-facing registers of each bank stand in that
bank's channel, in bit order. Read and write data are split over the two
sides: bits 31:0 take the west column, in front of the low half, and bits
63:32 the east column, in front of the high half. The write address, write
enable, sample address and ``a_ctrl`` take the centre column.

================================== ================================== ==========================================
group                              registers                          where
================================== ================================== ==========================================
rd0_lo, rd1_lo, rd0_hi, rd1_hi     ``rd0_q``, ``rd1_q``               west column on the rows of the low half's
                                                                      ``rd_out``, east column on the high half's
wr0_dlo, wr1_dlo, wr0_dhi, wr1_dhi ``wr0_data_q``, ``wr1_data_q``     the same split on the rows of ``wd_in``
wr0_addr, wr1_addr, wr0_en, wr1_en ``wr0_addr_q``, ``wr1_addr_q``,    centre column on the rows of ``addr_in``
                                   ``wr0_en_q``, ``wr1_en_q``         and ``we_in``
a_pos_x, a_pos_y                   ``a_pos_x_q``, ``a_pos_y_q``       centre column of channel 0 and of
                                                                      channel 1
a_ctrl                             ``a_valid_q``, ``a_trip_q``        centre column of channel 0
a_target, r, i1, i2, i3, p1, p2, w the region stages                  region columns in front of the midpoint
                                                                      between the two channel mouths
================================== ================================== ==========================================

The slice report passes 92 groups (76 in release 4.0), every scripted
register within two rows of its site and in bit order.

Power grid. The core grid is release 4.0's: M1 and M2 rails, M5 and M6
straps at 5.4 um, M7 at 10.8 um, the M8 and M9 mesh of 1.6 um straps at
10.8 um, and the supply pins on M9. Release 4.0's macro grid (M5 pairs at
5.4 um from 2.8 um, M6 at 5.4 um, joined to the core's M7) left six halves
cut off from the mesh: on VDD the four back-to-back halves of the east
corners, on VSS the low halves of bank 0 in the east corners. This is the
case that the design review (G2) predicted. The M6 straps of a macro grid
stop at its outer M5 straps and do not reach beyond the half, and the
core's M7 straps at 10.8 um cross some halves with one net only. Extending
the macro grid over the halo changed nothing.

Each half now has a macro grid of its own:

- two M5 pairs, 0.216 um wide at a 3.6 um pitch, the first 2.2 um in from
  the half's edge, so that both stay more than a halo from either edge (a
  strap within 2 um of an abutting half is removed by that half's grid)
- M6 straps at 2.7 um over the half, twice the core's density
- two M7 pairs of its own (spacing 1.5 um, pitch 4.1 um, offset 0.9 um),
  tied to the M8 mesh, in place of the core's M7 straps over the half

The floorplan check finds both nets connected, with two or more M5 straps
of each net over all 16 halves.

The grid was sized with the power stage's own IR estimate on the
floorplan, with the straps as sources, each half loaded at 5.82 mW (its
abstract's 2.82 mW and the specification's 3 mW) and nothing else
(run r34). These figures are estimates.

.. list-table::
   :header-rows: 1

   * - Macro grid of each half
     - VDD worst
     - VSS worst
   * - release 4.0's (M5 pairs and M6 at 5.4 um, the core's M7 only)
     - four halves cut off
     - two halves cut off
   * - one M7 pair of its own
     - 9.16 mV (1.31%)
     - 16.6 mV (2.37%)
   * - two M7 pairs
     - 9.03 mV (1.29%)
     - 14.2 mV (2.03%)
   * - and M6 at 2.7 um
     - 7.11 mV (1.02%)
     - 9.55 mV (1.36%)
   * - and M5 0.216 um wide at 3.6 um from 2.2 um (final)
     - 5.95 mV (0.85%)
     - 5.71 mV (0.82%)

With one M7 pair the worst VSS drop was at lane 3 bank 1's low half. On
the final grid the worst VDD drop (0.69405 V) is at the centre of the
high halves of bank 0 in lanes 0 and 1 (x 24.70 and 108.41 um, y
115.49 um), and the worst VSS drop at lane 2 bank 0's low half (x 6.34,
y 23.40 um), with lane 3 bank 1's low half next at 5.59 mV. Release 4.0's
floorplan estimate was 3.39 mV on VDD and 4.53 mV on VSS.

The sign-off IR check, with the cell power of the workload and the halves
at 5.82 mW, gives 1.04% (7.29 mV) on VDD and 0.87% (6.07 mV) on VSS against
the 2% limit (run r35). Both worst places lie outside the halves, at the
registers of the dispatcher's constant copy for lane 0 in that lane's
channel 1 under the north edge (x 44.25, y 135.81 um on VDD and x 44.42,
y 135.54 um on VSS). These figures are estimates, because they rest on
the abstract SRAM current.
