Integration
===========

``fxe`` is handed to the SoC top as one hardened ASAP7 block in two parts.
The five-lane part is 184.68 x 138.51 um, clocked by ``clk_core`` at
1.2 GHz (release 3.0) or 1.0 GHz (releases 1.0 to 2.0), and the four-lane
part of release 4.0 is 141.48 x 138.51 um at 1.0 GHz; both take
``clk_ring`` at 50 MHz. Releases 3.0 and 4.0 are the current hand-offs.
Release 5.0 is the four-lane part on sixteen half-width SRAMs in release
4.0's outline, with views from its own layout (``build/m32/pnr``,
``make m32-views``).
Release 4.0's views are built from the four-lane layout of the release 2.0
function in its own outline (``build/l4/pnr``, ``make l4-views``), and
release 3.0's from a new layout of the release 2.0 function at 0.833 ns
(``build/hs/pnr``), inside the outline and pins of release 1.2.
Release 2.0 (``build/lp/pnr``) is a new layout of the release 1.2 function,
laid out from synthesis inside the outline and pins of release 1.2. Release 1.2 (``build/eco2/pnr``) is the
routed release 1.1 database with six spare cells rewired, and release 1.1
(``build/eco1/pnr``) the routed release 1.0 database with the edge flag and
a spare-cell field added. Figures below that name run r13, r14 or r15 belong
to the release 1.0 layout (commit ``85b797d``), those that name run r17 or
r18 to the release 1.1 layout (commit ``bbabbfb``), those that name run r20
or r21 to the release 1.2 layout, those that name run r26 or r27 to the
release 2.0 layout, those that name run r29 or r30 to the release 3.0
layout, those that name run r32 or r33 to the release 4.0 layout, and
those that name run r34 or r35 to the release 5.0 layout.
``make views VIEWS_LAYOUT=build/lp/pnr``, ``build/eco2/pnr``,
``build/eco1/pnr`` or ``build/pnr`` still builds the views of releases 2.0,
1.2, 1.1 and 1.0, with the 1000 ps functional period.

Release 5.0 at the ports
------------------------

Release 5.0 is the four-lane part of release 4.0 built on half-width SRAMs
(``build/m32/pnr``, views from ``make m32-views`` in ``build/views_m32``).
The die (141.48 x 138.51 um), the core and the 297 pins of the abstract
(295 signal pins, ``VDD`` and ``VSS``) are release 4.0's in shape, layer
and place. A comparison of all 297 pins and the size of ``fxe.lef`` with
release 4.0's abstract finds no difference, and the ``[frozen]`` table of
``fxe_m32`` holds the pins, pin order and outline against release 4.0's
routed database. The ports, their protocol, the clocks, the resets, the
port budgets, the modes, the result latency and the throughput (1.1049
pixels a cycle sustained, 1.3333 peak) are release 4.0's too, so the top
can take either four-lane part into the same hole. What the top sees
changing:

* The macros. Sixteen ``fakeram7_256x32`` (8.36 x 42.0 um) take the place
  of the eight ``fakeram_256x64``, two for each bank
  (``g_lane[L].u_lane.u_bankB.u_low`` and ``u_high``). The kit ships no
  layout for the half macro, so it is an empty cell in ``fxe.gds``, and the
  top's GDS merge must supply the layout of ``fakeram7_256x32``. Sign-off's
  DRC and LVS take it as a black box of its LEF pins. Its timing view is
  typical only (218 ps access), derated by 10% each way, so the SRAM paths
  stay estimates (section SRAM estimates).
* The power. The block's estimate is 102.9 mW at TT on the workload, of
  which 9.80 mW is logic and 93.1 mW the sixteen halves, each counted at
  5.82 mW (its abstract's 2.82 mW and the specification's 3 mW), against
  56.3 mW with eight SRAMs in release 4.0 (run r35). Static IR drop is
  1.04% on ``VDD`` (7.29 mV) and 0.87% on ``VSS`` (6.07 mV), an estimate, so
  the top's grid must keep its own drop at the block's M9 pins to 0.96% on
  ``VDD`` and 1.13% on ``VSS``.
* The scan chains are restitched: chains 0 to 7 hold 901 or 902 registers
  on ``clk_core`` and chain 8 holds 107 on ``clk_ring``.
* The timing models change in their figures: the clock latency at SS is
  268.7 ps (273 ps), and the port registers stand within 14.9 ps of the
  mean arrival in the sign-off (19.7 ps). ``make m32-views`` runs the model
  check against flat timing (section Models against flat timing) before it
  writes the manifest.

Release 4.0 at the ports
------------------------

Release 4.0 is the four-lane part, a second product beside the five-lane
releases 2.0 and 3.0: the release 2.0 function at four lanes and eight
SRAMs, at 1.0 GHz, in an outline of its own (``build/l4/pnr``, views from
``make l4-views`` in ``build/views_l4``). The ports, their protocol, the
clocks, the resets, the port budgets, the modes, the scan chains' count and
the result latency are those of release 2.0. What the top sees changing:

* The outline. The die is 141.48 x 138.51 um (19,596.4 um2, against
  25,580 um2 for the five-lane parts), the core runs from (2.16, 2.16) to
  (139.32, 136.35) um, and the supply pins are M9 straps of the new grid.
  The SRAM pairs stand in the four corners, lane 0 north-west, lane 1
  north-east, lane 2 south-west and lane 3 south-east.
* The pin positions. Every pin keeps its edge, layer, shape and order along
  the edge from release 1.2, which the ``[frozen]`` table of ``fxe_l4``
  holds (``pin_order``), so the top's buses keep their order. The pins are
  spread evenly over the new edges:

  ====== ====== ========================== ========== ===================================
  edge   pins   stretch (um)               pitch (um) first and last pin
  ====== ====== ========================== ========== ===================================
  west   133    46.38 to 92.12 (y)         0.347      ``tile_tuser[1]``, ``tile_tdata[95]``
  east   133    46.38 to 92.12 (y)         0.347      ``result_tlast``, ``result_tdata[9]``
  north  6      59.77 to 81.66 (x)         4.377      ``ring_in_data``, ``ring_out_update``
  south  23     58.19 to 83.29 (x)         1.142      ``scan_in[0]``, ``clk_core``
  ====== ====== ========================== ========== ===================================

  The abstract (``fxe.lef``) gives every pin's shape and place.
* The throughput. At four lanes the workload gives 1.1049 pixels a cycle
  sustained and 1.3333 peak (126,909 cycles, run r32), 1.10 Gpixel/s at
  1.0 GHz, which covers the 0.84 Gpixel/s of two panels with 31% to spare.
* The power. Logic power on the workload at TT is 9.72 mW (12.48 mW for
  release 2.0), and the block's estimate 56.3 mW with eight SRAMs. Static
  IR drop is 0.98% (estimate, run r32).
* The scan chains are restitched: chains 0 to 7 hold 901 registers each on
  ``clk_core`` and chain 8 holds 107 on ``clk_ring``.
* The timing models change in their figures: the clock latency at SS is
  273 ps, the port registers stand within 19.7 ps of the mean arrival,
  and the models match flat timing within 3.09 ps at every corner in both
  modes (run r32).

Release 3.0 at the ports
------------------------

Release 3.0 is the 1.2 GHz grade: ``clk_core`` runs at 0.833 ns in the
functional mode, and the ring clock and both shift periods are as before.
The ports, pin shapes and layers, pin order, die and core are those of
release 1.2, which the ``[frozen]`` table of ``fxe_hs`` holds, so the top can
take either grade into the same hole. The layout inside is new on every
layer, and the top takes the GDS, netlist, SPEF and models of release 3.0
together.

* The result latency grows by one cycle. A beat is first offered on
  ``result_tvalid`` 27 cycles after its group's insertion (26 in release
  2.0), three cycles after the lane exit. The protocol at the ports, the
  abandon and flush rules and the tile stream do not change, and the
  throughput per cycle stays 1.257 sustained and 1.667 peak, which is
  1.51 Gpixel/s sustained at 1.2 GHz. A frame start waits one cycle more
  for the two fill stages to empty.
* The resets keep their rules in cycles. After a core reset
  ``tile_tready`` normally rises at core edge 184 to 208 after the release
  at 1.2 GHz (section Resets).
* The port budgets stay in picoseconds: 400 ps outside on the west edge and
  450 ps on the east, so the block's own share shrinks to 403 ps on a tile
  input and 353 ps on ``result_tready`` and on each result output
  (constraints notes, Release 3.0). Every result output comes from a flop
  that drives only its pin, and ``result_tready`` reaches only a select in
  front of each register.
* The timing models change in their figures and their functional clock,
  which the views' SDC sets to 833 ps. The clock latency at SS is 287.5 ps
  (285 ps), the port registers stand within 23.8 ps of the mean arrival
  (18.7 ps), under the sign-off's 41.7 ps at this period, and the models
  match flat timing within 1.21 ps at every corner (run r29).
* Logic power on the workload at TT, run at 0.833 ns, is 16.13 mW (12.48 mW
  at 1.0 GHz in release 2.0), and the block's estimate 79.7 mW with the
  same SRAM share. Per cycle the logic draws 13.4 pJ, against 12.5 pJ.
* The scan chains are restitched: chains 0 to 7 hold 1,144 or 1,145
  registers on ``clk_core`` and chain 8 holds 107 on ``clk_ring``.
* 108 clock gates sit in the block, twelve more than in release 2.0, none in
  front of a port register.

Release 2.0 at the ports
------------------------

Nothing changes at the pins. The ports, pin shapes and layers, pin order,
die and core are those of release 1.2, which the ``[frozen]`` table of
``fxe_lp`` holds, and the function is that of release 1.2. Everything inside
the outline is new, on every layer:

* The abstract keeps release 1.2's pins and outline, and its blockages cover
  the new layout. The GDS, netlist and SPEF are all new, and the top must
  take all of them from release 2.0 together.
* The timing models change in their figures only (run r26): the clock
  latency at SS is 285 ps (284 ps), the port registers stand within 18.7 ps
  of the mean arrival (14.6 ps), and the largest difference of a model from
  flat timing is 2.53 ps. The views now include the shift-mode models
  (section Shift-mode timing model).
* Logic power on the workload at TT falls from 16.44 to 12.48 mW, and the
  block's estimate from 74.7 to 70.7 mW with the same SRAM share. Static IR
  drop stays at 0.98% (estimate).
* The scan chains are restitched on the new placement: chains 0 to 6 hold
  1,094 registers and chain 7 holds 1,095 on ``clk_core``, and chain 8 holds
  107 on ``clk_ring``. Each chain's polarity follows from its length, since
  every scan flop inverts, and the top's pattern tools must take the chains
  from the release 2.0 netlist. The spare field of release 1.1 is placed
  again, on the same targets.
* 19 more clock gates sit in the block (96 in all), each gating a register
  group inside it. No port register is behind a new gate.

Release 1.2 at the ports
------------------------

Nothing changes at the pins. The ports, pin shapes, outline, abstract,
supply pins, scan chains and every cell of release 1.1 stay as they are,
which the ``[frozen]`` table of the level holds (base layers, pins, pin
order, outline, clock tree, and the masks from V5 up). Only the reset value
of the phase field changes, from 128 to 0 (interface specification, section
Fields):

* A frame that starts before the host has programmed the ring runs at phase
  0. Each result is then the output pixel's own position, found, not
  disoccluded and with the edge flag clear, so the frame is shown
  unextrapolated instead of warped by half a frame of default motion.
* The segment shifted out of ``ring_out_data`` after a ring reset has bit 7
  low. A host that reads the segment back to check the ring must expect the
  new default.
* A programmed ring behaves exactly as in release 1.1, and a core reset
  still brings back the programmed values.
* The four changed registers take one or two spare gates in front of their
  D inputs. None of them is a port register, so no port arc changes.

Release 1.1 at the ports
------------------------

The ports, their pins, the outline, the abstract's blockages and the supply
pins are those of release 1.0, which the ECO's sign-off holds by its
``[frozen]`` table (pins, pin order, outline, placement of every 1.0 cell and
the clock tree). Only the meaning of one bit of each result word changes:

* Bit 15 of each result, ``result_tdata[15]``, ``[47]``, ``[79]`` and
  ``[111]``, is the edge flag (interface specification, section Result
  word). In release 1.0 these bits are always 0. A top that ignored them
  needs no change.
* The new logic drives the fill selectors' result registers, five
  registers inside the block, so no port path gains logic. The timing models
  of release 1.1 are written from the ECO layout and checked against its flat
  timing like those of release 1.0 (section Models against flat timing).
* The block holds 21 clusters of spare cells for metal-only fixes (ECO
  notes, section Spare cells). Their flops and the five ``w_edge_q``
  registers are in the scan chains, so each chain of ``clk_core`` is 1 to 5
  registers longer than in release 1.0 (1,092 to 1,096 registers), and a
  chain that gained an odd number of registers changed its polarity, since
  every scan flop inverts. The top's pattern tools must take the chains from
  the release 1.1 netlist.

Views
-----

``make views`` writes the views to ``build/views``, reads each one back,
checks the models against flat timing and writes the manifest. From a routed
database it took 41 seconds on four threads in run r14, and 18 seconds in the
release run r15, where ``make views-files`` had already built the views.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``fxe.gds``
     - layout
     - copy of the GDS of the layout flow (SRAMs as empty cells, which the
       top fills with the SRAM layout it uses)
   * - ``fxe.lef``
     - abstract, class BLOCK
     - the router's abstract writer, with every used layer blocked over the die
   * - ``fxe_SS.lib``, ``fxe_TT.lib``, ``fxe_FF.lib``, ``fxe_shift_SS.lib``,
       ``fxe_shift_TT.lib``, ``fxe_shift_FF.lib``
     - timing models of the ``func`` and ``shift`` modes
     - one session for each corner, with propagated clocks and the extracted wires
   * - ``fxe.v``
     - routed netlist
     - taps and fill left out
   * - ``fxe_SS.spef``, ``fxe_TT.spef``, ``fxe_FF.spef``
     - parasitics
     - extracted once with the platform's rules
   * - ``fxe.sdc``, ``fxe_shift.sdc``
     - constraints of the ``func`` and ``shift`` modes
     - written after the tree, with the reference pins of the port budgets
   * - ``fxe_slice.rpt``
     - slice placement, per register group
     - the slice report of the routed database (every scripted register
       within two rows of its site and in bit order)
   * - ``MANIFEST``
     - commit, sign-off run and every file with its corner and mode
     - written last, and only if the sign-off report passed on the same DEF
       and GDS

Notes on how they were made:

* Each timing model is written in a session that loads the libraries of its
  corner alone. With several corners loaded, the fast model would take the
  slow corner's clock-to-output delays and hide hold misses at the top.
* The models and ``fxe.sdc`` come from the functional SDC without its
  ``set_driving_cell`` lines. A driver on the clock port would be counted into
  every arc of the model (about 25 ps), and at the top the ports are driven by
  real cells.
* The models of each mode are written from that mode's SDC (section
  Shift-mode timing model). Chains 0 to 7 run on ``clk_core`` and chain 8 on
  ``clk_ring``, each on one clock from ``scan_in[k]`` to ``scan_out[k]``
  (project checks notes, Scan shift).
* The models of releases 2.1 to 5.1 carry the setup and hold arcs of
  ``scan_en`` on ``clk_core`` in both modes, and the model check compares them
  with flat timing like those of the other inputs. Its paths into chain 8
  cross to ``clk_ring`` and are bounded inside the block, so the models
  leave them out. The models of releases 1.0 to 1.2 carry no arc for the
  port.
* The ASAP7 platform has a single set of extraction rules, so the three SPEF
  files are the same extraction under three names. Corner differences come
  from the cell libraries alone.
* The models' setup, hold, pulse width and period arcs carry the block's
  derates (5% on cells and wires, 10% on the SRAM), and so do their clock
  tree paths (0.95 on the earliest, 1.05 on the latest). The clock-to-output
  arcs are nominal. The top must derate the ``fxe`` instance's cell delays by
  5% early and late, as it does for every cell, and must not derate its
  checks again (section Models against flat timing).

Pins
----

Every port is a pin on the die edge given by the floorplan. Each port other
than the two clocks has a ``BUFx4`` next to its pin inside the block.

======== ==================================================== ===== =====
edge     ports                                                pins  layer
======== ==================================================== ===== =====
west     ``tile_*``                                           133   M4
east     ``result_*``                                         133   M4
north    ``ring_*``                                           6     M5
south    ``clk_core``, ``clk_ring``, ``rst_*``, ``scan_*``    23    M5
======== ==================================================== ===== =====

The abstract blocks M1 to M8 over the whole die. Signals stay on M1 to M7,
and M8 carries the block's own power mesh under the M9 straps, so a top
strap on M8 across the block would short it. M9 holds the supply pins, so no
signal of the top can cross the block.

Power pins
----------

``VDD`` (17 straps) and ``VSS`` (16 straps) are vertical M9 straps of 1.6 um
at a pitch of 10.8 um for each net, and they are the block's only supply pins.
The top must join every strap along its length from its own M9 grid. The
block's IR figure below assumes each strap fed over its whole pin shape.

The static drop inside the block at sign-off is 0.85% on ``VDD`` (5.9 mV)
and 0.98% on ``VSS`` (6.9 mV), against the specification's limit of 2% on
each rail. Drops of the levels add, so the top's grid must keep its own drop
at the block's M9 pins to 1.15% on ``VDD`` and 1.02% on ``VSS``. The block
draws 74.6 mW at TT on the workload (about 107 mA at 0.70 V), an estimate
from the sign-off report of run r15:

=========================== ========
part                        mW
=========================== ========
SRAMs (ten)                 58.2
clock network               4.4
sequential cells            9.0
combinational cells         3.0
total                       74.6
=========================== ========

The SRAM figure counts each SRAM twice: its abstract Liberty view's power on
the workload (2.8 mW) plus the 3 mW that the specification gives for an SRAM
at full load, which the sign-off adds to every SRAM instance. The logic draws
16.4 mW. The IR drop above rests on the same 5.8 mW for each SRAM, so both
figures are estimates on the high side.

Clocks
------

Both clock pins are on the south edge and both are clock pins in the models.
The clocks are asynchronous to each other, and every crossing inside the block
passes a synchronizer, so the top needs no timing between them.

The latencies are the mean clock arrival at the registers in the sign-off run.
The models carry the spread from the earliest to the latest sink as their
clock tree path (rising edge, smallest input slew, derated as the block
is). The earliest sinks of ``clk_core`` are its clock gates and the bank
clock pins, which are clocked ahead of their registers on purpose (clocking
notes, Bank clock lead).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mean arrival SS / TT / FF
     - Tree path in the models, SS
     - Tree path in the models, FF
   * - ``clk_core``
     - 1000 ps
     - 284 / 210 / 170 ps
     - 125 to 297 ps
     - 81 to 185 ps
   * - ``clk_ring``
     - 20000 ps
     - 92 / 69 / 56 ps
     - 67 to 80 ps
     - 43 to 53 ps

Port budgets count from the mean register arrival, so a top register that
exchanges data with the block is best clocked about that much after the
block's clock pin (284 ps at SS). The minimum period that the SS model gives
for ``clk_core`` is 979 ps.

Resets
------

Each reset enters its own synchronizer, and no port accepts a transfer while
the logic behind it is in reset. The interface specification, section
Resets, gives the cycle counts. In short:

* A core reset alone (``rst_core_n``) drops ``tile_tready`` and
  ``result_tvalid`` from the third ``clk_core`` edge, abandons the frame in
  progress, and keeps ``tile_tready`` low for 128 cycles after the release
  and then until the shadow registers have been copied into the pending set
  after the core's request for its configuration has risen (core edge 176
  to 196 after the release at 1.0 GHz, and 184 to 208 at 1.2 GHz). That copy
  is normally the ring's answer. An update, or a ring reset, ends the wait
  as well, and the first frame runs with the shadow registers as that copy
  found them. The ring node and its outputs carry on.
* A ring reset alone (``rst_ring_n``) drops the ring outputs from the third
  ``clk_ring`` edge and returns the ring node to its defaults, which take
  effect at the first frame start after the core has copied them. From
  release 1.2 the default phase is 0, so that frame is unextrapolated. The
  tile and result streams carry on.

The top may assert either reset at any time, asynchronously to both clocks.
A reset acts only if a rising edge of its own clock samples the pin low, so
a pulse lasts at least one period of that clock.

Port budgets
------------

Each port budget counts from the mean clock arrival at the block's registers,
as derived in Timing constraints, section Port budgets. In ``fxe.sdc`` and
``fxe_shift.sdc`` every ``clk_core`` port delay names the reference pin
``u_packer.body_q[5][23]$_DFFE_PP_/CLK`` and every ``clk_ring`` port delay
``u_ring.shadow_q[26]$_SDFFE_PP0P_/CLK``, the register clock pins nearest the
mean arrival of their clock in this layout. The top owns the outside share of
each functional period:

=============== ================================== ========= ================ ===========
interface       ports                              clock     outside budget   output load
=============== ================================== ========= ================ ===========
tile stream     ``tile_*``                         clk_core  400 ps           4 fF
result stream   ``result_*``                       clk_core  450 ps           10 fF
ring            ``ring_*``                         clk_ring  10000 ps         4 fF
core scan       ``scan_en``, ``scan_*[7:0]``       clk_core  500 ps           4 fF
ring scan       ``scan_in[8]``, ``scan_out[8]``    clk_ring  10000 ps         4 fF
=============== ================================== ========= ================ ===========

In releases 2.1 to 5.1 ``scan_en`` is timed in both modes at the budget of
the table (416.5 ps at the 833 ps grade, 5000 ps in shift mode), to every
scan flop and clock gate test enable on ``clk_core``. Its paths into the
SE pins of chain 8 cross to ``clk_ring`` and are bounded to one ring period
from the core edge (Timing constraints, section Port budgets). In releases 1.0 to 1.2 ``scan_en`` is untimed and has no budget,
since both of their modes hold it constant.

The resets are bounded to 1000 ps from the pin, and each enters its own
synchronizer. The block was signed off with a ``BUFx4_ASAP7_75t_L`` driving
every input.

Clock-to-output from the models, at the loads above and with propagated
clocks (late and early, nominal, before the top's 5% derate):

============================== ========== ========== ==========
arc                            SS         TT         FF
============================== ========== ========== ==========
``clk_core`` to result_tvalid  509 / 478  367 / 347  287 / 272
``clk_core`` to tile_tready    500 / 463  360 / 339  282 / 267
``clk_ring`` to ring_out_data  258 / 240  186 / 176  147 / 138
============================== ========== ========== ==========

Figures are in ps from the edge at the clock pin, so they include the tree.

Checks on the views
-------------------

``make views`` stops unless these hold:

* The abstract, read with the technology LEF, has one pin for each of the 295
  ports of ``fxe.v``, each on the edge of the table above, the supply pins on
  M9 alone, blockages on M1 to M8 and none on M9.
* Each model reads in OpenSTA as cell ``fxe`` with a pin for every port, and
  ``clk_core`` and ``clk_ring`` as its clock pins.
* At every one of the 145 outputs the FF model's late clock-to-output is
  shorter than the SS model's.
* Each SPEF reads against ``fxe.v`` with every loaded driver annotated. The
  drivers that it leaves out drive nothing (49 of them in release 1.0).

``make views`` also runs the model check of the next section before it
writes the manifest. Not checked: the abstract against the GDS.

Models against flat timing
--------------------------

``make model-check`` times a small top that holds ``fxe`` once as ``u_fxe``,
with every port passed straight to a top port of the same name. Each corner
runs in sessions of its own, one with the model ``fxe_CORNER.lib`` and one
with ``fxe.v``, the corner's SPEF read with ``-path u_fxe``, the cell
libraries of all three flavors and the SRAM's view. Both get the same
constraints: the two clocks with the specification's periods and
uncertainties, propagated, the outside budgets of the port table above as
input and output delays, the loads of that table, a ``BUFx4_ASAP7_75t_L`` on
every input, and ``scan_en`` at 0 for releases 1.0 to 5.0 or timed at its
budget for releases 2.1 to 5.1. The netlist gets the block's derates on its
own cells and wires. The model gets the 5% early and late cell-delay derate
that a top sets on every cell, on the ``u_fxe`` instance. A third session
times the netlist without derates, for diagnosis only. The small top has no clock
tree, so the budgets count from the edge at its clock port and the slacks
are not the sign-off's port slacks. Only their differences are judged.

For the tile, result, ring and scan ports we compare:

* the worst setup and hold slack of the paths from the inputs and at the
  outputs,
* the same slacks at every single port, so that an arc that is off at one pin
  shows even where another pin holds the worst slack,
* for both clocks, the earliest and latest arrival at the block's clock sinks
  (registers and SRAMs) against the model's clock tree path.

The resets are not compared. A session that does not run,
a group without a path and a port without a slack fail the check.

Read with ``-path``, the 295 port nets keep their wire capacitance but lose
the resistance between the top's port and the block's port buffer, which
takes about 13 ps off the clock pin's wire at SS. The check therefore reads
these nets again at the top level, from a copy of the SPEF, and stops if any
load is left unjoined. A top that times ``fxe.v`` flat must do the same.

The tolerance is 5 ps on every difference. The top closes hold at the
block's ports against the hold uncertainty of 10 ps, and we let a model
error take half of it, as much as the hold margin of the block's last repair
round (clocking notes, Repair). A latency error is skew between the top's
registers and the block's, so the same bound applies.

The first run of the check (run r14, commit ``bfaa183``) failed. The input
checks agreed within 3.5 ps, but clock to output differed by up to 28.9 ps
and the ``clk_core`` latency by up to 12.6 ps, at SS. The model writer puts
the SDC's derates into the setup, hold, pulse width and period arcs only. The
clock-to-output arcs and the clock tree paths came out nominal, within
3.4 ps of the netlist timed without derates. The top derates a delay arc of
the model as it derates any cell, so those arcs need nothing more, but it
does not derate a clock tree path. The models are therefore written with the
block's early derate (0.95) on the minimum and its late derate (1.05) on the
maximum clock tree path, and the top must derate the ``fxe`` instance's cell
delays by 5% each way, as it does for every cell.

With that, the check passes. The largest differences (model minus flat, at
any port) of run r14 after the fix, on commit ``bfaa183`` with the changes of
the fix, are:

====== ============ =============== ============= ===========
corner input checks clock to output clock latency result
====== ============ =============== ============= ===========
SS     +3.5 ps      +3.4 ps         +3.4 ps       pass
TT     +3.0 ps      +3.0 ps         +3.0 ps       pass
FF     +2.9 ps      +2.9 ps         +2.8 ps       pass
====== ============ =============== ============= ===========

The few ps left come mostly from the driver of the clock pin, which the model
sees as a lumped load. Without drivers the input arcs agree within 0.01 ps at
SS.

The views of release 1.1, from the ECO layout, pass the same check in the
release run r18, with the largest differences +3.46 ps at SS, +2.98 ps at TT
and +2.86 ps at FF, all at a tile input's setup.
The views of release 1.2, from its ECO layout, pass it in the release run
r21, with the largest differences +3.46 ps at SS and +2.97 ps at TT, at a
tile input's setup, and +2.87 ps at FF, at a result output's hold.

``scripts/damage_model_arc.tcl`` writes a copy of a model with one arc moved,
or moves it in place. With 50 ps added to ``clk_core`` to ``result_tvalid``
at SS, the check fails in the result group at ``result_tvalid`` (setup
-26.3 ps, hold +77.5 ps). With 50 ps on the setup arc of ``result_tready``,
a row that passes on the real model fails (-46.7 ps).

SRAM estimates
--------------

The ``fakeram_256x64`` banks are abstract. They have a typical timing view
only, a LEF and no layout. This affects the views as follows:

* The SRAM paths in every model rest on the typical view at all three
  corners, with 10% derate each way. The read paths are internal, so this
  touches the minimum period, not the port arcs.
* The power figure and the IR drop count each bank as its view's power on
  the workload plus 3 mW at full load (section Power pins), so both are
  estimates.
* The banks are empty cells in ``fxe.gds``. The top's DRC and LVS see their
  pins and blockages only.

Shift-mode timing model
-----------------------

From release 2.0 the views also hold a model of the shift mode at each
corner, ``fxe_shift_SS.lib``, ``fxe_shift_TT.lib`` and ``fxe_shift_FF.lib``.
Each is written like a functional model, in a session of its own that loads
the libraries of its corner alone, from ``fxe_shift.sdc`` without its
``set_driving_cell`` lines (``clk_core`` at 10 ns, ``clk_ring`` at 20 ns,
``scan_en`` held at 1 in releases 1.0 to 5.0 and timed in releases 2.1 to
5.1), and its clock tree paths carry the same derates. The
model stage stops if the period of ``clk_core`` in the SDC is not that of the
mode it writes.

Each mode has libraries of its own (``fxe_SS`` and ``fxe_shift_SS``, and so
on), and both keep the cell name ``fxe``, since the top's netlist and the
abstract name the instance's master ``fxe``. A top therefore times each mode
in sessions of its own, as it does each corner, and links the same netlist in
both. We read both SS models into one session of the open timer (OpenSTA
3.1), with a scene for each mode that named its own library, and the library
read last timed the instance in both scenes. Loading both modes at once is
therefore not supported.

On the release 1.2 layout the arcs of the shift models agree with those of
the functional ones within 0.24 ps, and the minimum period within 0.01 ps.
The scan mux is inside each ``SDFH`` flop, whose arcs do not depend on SE,
and ``scan_en`` reaches only the test enables of the clock gates. The
functional models also mark ``scan_out[1]`` as the same signal as
``scan_out[6]``, which holds only while ``scan_en`` is 0, and the shift
models leave that out. The model is still worth having at the top, because
OpenSTA passes no clock edge through a gate whose test enable is held at 1.
Timed flat in shift mode, ``scan_in[0]``, ``[1]``, ``[5]`` and ``[7]``, whose
chains start behind a gate, had no path at all in OpenSTA, while the model
carries their setup and hold arcs as the place and route tool times them.

``make model-check`` now runs both modes. The shift sessions run both clocks
at their shift periods, and hold ``scan_en`` at 1 for releases 1.0 to 5.0.
Each port budget is the
same share of its clock's period as in the functional mode (4000 ps on the
tile stream, 4500 ps on the result stream, 5000 ps on the core scan ports and
10000 ps on the ring and ring scan ports), as in ``fxe_shift.sdc``. The
tolerance stays at 5 ps, because the hold uncertainty is 10 ps in both modes.
Every line of the report names its mode and corner.

On the views of the release 1.2 layout the check passes in both modes, with
the same largest differences in both:

====== ============ ============ ======================
corner func         shift        where
====== ============ ============ ======================
SS     +3.46 ps     +3.46 ps     tile input setup
TT     +2.97 ps     +2.97 ps     tile input setup
FF     +2.87 ps     +2.87 ps     result output hold
====== ============ ============ ======================

The functional fault still fails the check (50 ps on ``clk_core`` to
``result_tvalid`` in ``fxe_SS.lib``, -54.69 ps at ``result_tvalid``). With
8 ps added to the hold arc of ``scan_in[0]`` in ``fxe_shift_FF.lib`` alone,
only the shift FF row of scan input hold fails (-10.23 ps at ``scan_in[0]``),
which shows that each mode is judged on its own models.

Because the arcs of the two modes agree, the check cannot tell a shift model
written from the functional SDC, which is why the model stage checks the
period. The read-back checks each of the six models for the cell ``fxe`` and
the 295 signal pins of the abstract.
