Floorplan
=========

The block is one flat ASAP7 level, ``fxe``. Its layout follows the data flow of
the search lanes: each lane's SRAM pair sits in a corner of the core, the lane's
pipeline registers stand in the channel between the two banks and in a fenced
region in front of the channel mouth, and the shared units fill the middle band.
The flow scripts find every object by query and take every size from one
settings file, so the outline can be fixed at RTL freeze from the measured cell
area without editing the stages.

Outline
-------

The core is provisional until RTL freeze. It is then fixed so that standard
cells, taps and macros fill 56% of it, and it never grows after that.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Site
     - 0.054 x 0.270 um
     - ASAP7 7.5-track site
   * - Core
     - 169.992 x 126.090 um
     - 3148 sites by 467 rows, from the 170 x 126 um target
   * - Aspect ratio
     - 1.35
     - within the allowed 1 to 1.5
   * - Core to die margin
     - 2.16 um
     - 8 rows, 40 sites and 45 M4 tracks, so the core origin is on every grid
   * - Die
     - 174.312 x 130.410 um
     -

At freeze the row and site counts follow from the placed cell area ``A`` (cells
and taps) and the macro area of 5,618 um2: the core area is
``(A + 5618) / 0.56`` at an aspect ratio of 1.35, rounded up to whole rows and
sites.

SRAM pairs
----------

Every lane owns two ``fakeram_256x64`` banks (16.72 x 42.0 um). All their pins
lie on the left edge of the LEF on M4. The read data pins take the bottom
18.2 um, the write data the next 18.2 um, and the address, enables and clock the
top 4 um. The banks of a pair face each other across a 20 um channel, so a pair
is 53.44 um wide. Bank 0 is the west bank of every pair.

.. list-table::
   :header-rows: 1

   * - Lane
     - Corner
     - Bank 0
     - Bank 1
   * - 0
     - north-west
     - MY
     - R0
   * - 1
     - north-east
     - MY
     - R0
   * - 2
     - south-west
     - R180
     - MX
   * - 3
     - south-east
     - R180
     - MX

The orientations put the pin edges toward the channel, the read pins toward the
die centre and the address and clock pins at the outer end. North and south
banks therefore differ by a flip in y. Each pair is flush with its west or east
core edge. In y each bank stands as close to its north or south core edge as
the M4 track grid allows with its pins on tracks (0.042 um from the north edge,
0.024 um from the south). Its x origin is on the site grid. A fifth lane adds a
pair site to the list in the settings (a centre site is understood).

A halo of 2 um around every bank stays free of rows. The channel therefore has
rows 16 um wide, which is above the 14 um below which a row gets no tap, and
672 um2 of placement area. Rows narrower than 14 um are removed by the tap
step.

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

The middle band between the north and south pairs is 42.02 um high. North lanes
take its upper half and south lanes its lower half, 21 um each. A region of
1,300 um2 is then 61.5 um wide, centred on the mouth but kept clear of an 8 um
strip on the west edge for the tile loader and one on the east edge for the
output packer. The dispatcher has the 31 um between the west and east regions
and the space between the pairs at the north and south edges.

.. list-table::
   :header-rows: 1

   * - Lane
     - Channel (um)
     - Region (um)
     - Region area
   * - 0
     - x 18.88 to 38.88
     - x 10.15 to 71.65, y 65.07 to 86.13
     - 1,295 um2
   * - 1
     - x 135.41 to 155.41
     - x 102.60 to 164.10, y 65.07 to 86.13
     - 1,295 um2
   * - 2
     - x 18.88 to 38.88
     - x 10.15 to 71.65, y 44.28 to 65.07
     - 1,279 um2
   * - 3
     - x 135.41 to 155.41
     - x 102.60 to 164.10, y 44.28 to 65.07
     - 1,279 um2

Box edges lie on row boundaries, so a row that a bank edge cuts is wholly inside
the fence. Note that at the provisional outline the four regions take 5,150 um2
of the band's 7,140 um2. The band must be sized at freeze from the measured lane
area, or the loader has only its strip.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
   * - ``tile_*``
     - west
     - the band between the pairs, y 46.18 to 84.21 um
   * - ``result_*``
     - east
     - the same band
   * - ``ring_*``
     - north
     - between the north pairs, x 57.60 to 116.69 um
   * - ``clk_*``, ``rst_*``, ``scan_*``
     - south
     - between the south pairs, x 57.60 to 116.69 um

Horizontal pins are on M4 and vertical pins on M5. The west and east stretches
hold 133 pins each in 38 um, about 0.29 um a pin against the M4 pitch of
0.048 um.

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
     - 7.5 mV
     - 1.06%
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
     - region columns at a 2.7 um pitch, centred on the mouth, from the mouth outward in stage order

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
east half. A chain never ends on a synchronizer stage: the last register that is
none is moved to the end. Chains connect QN to SI, so every stage inverts. The
order is written to ``scan_chains.tsv`` in the build folder for the shift
simulation.

The placer's own repair would buffer ``scan_en`` by fanout alone, so the net is
held during global placement. It then gets a tree by location, each buffer at the
centre of at most 24 loads.

Placement
---------

Global placement is timing driven at a target density of 0.68. Design repair
and detailed placement follow. The stage fails on an illegal placement, an
unconnected supply pin or an unconstrained endpoint. It then reports
utilization, each lane's cell area in its channel and region, and the global
route demand at the four channel mouths, counted as route guides on M3, M5 and
M7 that cross the mouth line between the banks.

Checks
------

The floorplan check holds the placed DEF to the settings. It fails on any of
these:

- a core size other than the settings' or an aspect ratio outside 1 to 1.5
- utilization off 56% by more than 1 point once the outline is frozen (before
  that, above the placement density)
- a bank count other than two for each pair site, or a bank off its site,
  orientation or site grid
- a cell within the halo of a bank, on the wrong side of a lane fence, or a
  row narrower than 14 um
- a port off its edge or stretch
- a signal pin or wire above M7
- a plain flop left, a chain that does not run from ``scan_in[k]`` to
  ``scan_out[k]`` on one clock, a chain that ends on a synchronizer stage, a
  scan register in no chain, or a ``scan_en`` net with more than 24 loads

Results
-------

These figures come from a placeholder netlist with the real ports, hierarchy
names, banks and 3,746 registers, made only to develop the scripts. Its cell
area is about a third of the design's, so the utilization and mouth demand
below are far under what the real netlist will give.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placeholder netlist
   * - Utilization (cells, taps, macros)
     - 37.2%
   * - Lane cell area in channel / region
     - 112 to 119 / 280 to 287 um2
   * - Other units' cells in a lane fence
     - 0
   * - Mouth demand (M3, M5, M7)
     - 299 to 367 of 1,283 tracks (23 to 29%)
   * - Scan chains
     - 8 x 459 or 460 on ``clk_core``, 71 on ``clk_ring``
   * - ``scan_en`` tree
     - 272 buffers, largest fanout 16
   * - Slice registers beyond two rows
     - 0

Global routing wrote no congestion report, and no overflow was printed, for the
placeholder. Neither the real netlist nor the real constraints have been through
these stages yet.
