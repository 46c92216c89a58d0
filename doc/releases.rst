Release history
===============

``fxe`` has been released eleven times. Release 1.0 is the five-lane block
at 1.0 GHz in the outline frozen at RTL freeze, and releases 1.1 and 1.2 are
ECOs on its routed database. Releases 2.0 and 3.0 are new five-lane layouts
inside the outline and pins of release 1.2, at 1.0 GHz and 1.2 GHz, and
release 4.0 is the four-lane part in an outline of its own. Release 5.0 is
the four-lane part on half-width SRAMs in release 4.0's outline and pins.
Releases 2.1, 3.1, 4.1 and 5.1 are new layouts of those four parts, with a
frame restart that no longer waits for a held result beat and ``scan_en``
timed in both modes, in the same outlines and pins. Releases 1.0 to 1.2 and
2.1 to 5.1 rebuild at the current commit, and ``make signoff`` runs the
whole sign-off of their seven levels. Releases 2.0 to 5.0 rebuild at their release
commit ``2de80de`` with the digests below (run r37).

Releases are named by commit, and the repository holds no tags. The figures
of each release come from a whole run on the commit given below, together
with the project's checks on that layout and the testbench. For releases
1.0 to 5.0 the release run from a clean clone then repeated them. Releases
2.1 to 5.1 had no such run, and their figures come from the four
sign-offs of run r38 in the working tree. The sign-off figures of every level
are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - level
     - layout
     - figures
     - release run
     - ``final.def`` digest
   * - 1.0
     - ``85b797d``
     - ``fxe``
     - ``build/pnr``
     - run r15 on ``85b797d``
     - r15
     - ``70618fd476a5c8b0...`` (run r15)
   * - 1.1
     - ``bbabbfb``
     - ``fxe_eco1``
     - ``build/eco1/pnr``
     - run r17 on ``2fc2a15``
     - r18
     - ``2035dd39ef136594...`` (run r17)
   * - 1.2
     - ``6a9fc9e``
     - ``fxe_eco2``
     - ``build/eco2/pnr``
     - run r20 on ``16241c5``
     - r21, r22
     - ``9c84f7f3941af704...`` (run r20)
   * - 2.0
     - ``0e88964``
     - ``fxe_lp``
     - ``build/lp/pnr``
     - run r26 on ``d8d24c2``
     - r27
     - ``29b4ed3ecd56e3f0...`` (runs r25 and r26)
   * - 3.0
     - ``4a06bc3``
     - ``fxe_hs``
     - ``build/hs/pnr``
     - run r29 on ``9cd6776``
     - r30
     - ``324962f0a9ac692e...`` (run r29)
   * - 4.0
     - ``3ec5ef2``
     - ``fxe_l4``
     - ``build/l4/pnr``
     - run r32 on ``4086920``
     - r33
     - ``ba362d198974ff28...`` (run r32)
   * - 5.0
     - ``2de80de``
     - ``fxe_m32``
     - ``build/m32/pnr``
     - run r35 on ``8076c81``
     - r36
     - ``c391ebcffff089f3...`` (run r35)
   * - 2.1
     - ``3401b03``
     - ``fxe_lp``
     - ``build/lp/pnr``
     - run r38 on ``ae2115d``
     - r38
     - ``cf32354094e7a096...`` (run r38)
   * - 3.1
     - ``3401b03``
     - ``fxe_hs``
     - ``build/hs/pnr``
     - run r38 on ``ae2115d``
     - r38
     - ``ceef732e9d96f34d...`` (run r38)
   * - 4.1
     - ``3401b03``
     - ``fxe_l4``
     - ``build/l4/pnr``
     - run r38 on ``ae2115d``
     - r38
     - ``6101f77cdb3f37e7...`` (run r38)
   * - 5.1
     - ``3401b03``
     - ``fxe_m32``
     - ``build/m32/pnr``
     - run r38 on ``ae2115d``
     - r38
     - ``d6cdb7cfaba47a1e...`` (run r38)

The README's targets table carries the parts that a SoC top takes today.
The tables below keep the figures of every release, those of the earlier
releases included.

Release 1.0
-----------

Release 1.0 is commit ``85b797d``: the flat block ``fxe`` at 1.0 GHz, with
five search lanes and ten ``fakeram_256x64`` SRAMs. Three lane SRAM pairs
stand along the north edge and two along the south, each pair facing its
slice channel, with the lanes' pipeline registers in bit-ordered columns and
the loader, dispatcher and packer in the middle band. It gave **SIGNOFF
PASS** inside the frozen outline with the release bars (run r15).

What it closed
~~~~~~~~~~~~~~

* Specification, interface specification (with the outcome wherever
  requests meet on one register or resource) and design review table,
  reference model with hand-worked tests, and the testbench's cases.
* RTL at five lanes (legal at 3 to 5), **frozen as of commit ``24178c4``**.
  From then on an RTL change needs a reason from a report, a review or a
  failing test. The one change since, two constructs that left an x in the
  equivalence reference, is recorded in run r10. The edge flag of release
  1.1 and the phase reset value of release 1.2 reach the RTL only as patches
  (``eco/rtl.patch``, ``eco/eco2_rtl.patch``).
* Outline frozen at 56% of the routed design: core 180.36 x 134.19 um, die
  184.68 x 138.51 um, held by the locked die-area goal.
* Self-checking testbench of twelve runs with sixteen tests, the throughput
  figures and a cover for each directed case.
* Constraints for the ``func`` and ``shift`` modes.
* The layout from floorplan to GDS: power grid, scan insertion and
  stitching, slice placement, placement, clock trees with the banks clocked
  ahead of their write registers (clocking notes, Bank clock lead), routing,
  an ECO stage on the routed database (ECO notes), fill and the GDS merge.
* The whole sign-off with SIGNOFF PASS from a clean checkout (run r13), the
  project's own checks (scan shift through every chain, the layout targets,
  the four-state check) and the routed netlist's equivalence with
  ``golden_x: free``.
* Hand-off views for the SoC top (``make views``): abstract LEF, Liberty at
  SS, TT and FF (one session a corner), netlist, SPEF, the SDC of both
  modes, GDS, the slice-placement report and a manifest, each read back, and
  the models checked against flat timing of the routed netlist at every
  corner, with the integration notes.
* The review of the landed design (design review, Review of the landed
  design, L1 to L5).

Release run
~~~~~~~~~~~

From a clean checkout of ``85b797d`` we ran::

    make views-files
    make signoff SIGNOFF_FLAGS=--release
    make views

They rebuilt the block to GDS and gave **SIGNOFF PASS** with the release
bars (30 checks, the planted fault caught, nothing pending), the project's
checks, the routed equivalence, the model check (largest difference 3.5 ps)
and the manifest, in 20 minutes on ten cores (run r15). The ``final.def``
digest is ``70618fd476a5c8b0...``. The views of release 1.0 are now those of
``make views VIEWS_LAYOUT=build/pnr``, and ``make model``, ``make bench``,
``make synth``, ``make place``, ``make route``, ``make gds``, ``make early``,
``make checks`` and ``make floorplan-check`` build its parts.

Results
~~~~~~~

From the release run r15 on commit ``85b797d``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0 (run r15)
   * - core clock, setup at SS 0.63 V 100 C
     - 1.0 ns
     - +29.5 ps worst slack, both modes
   * - hold at FF
     - >= 0
     - +7.2 ps (SS +18.9 ps, TT +14.2 ps)
   * - port registers against the mean clock arrival
     - 50 ps
     - 14.6 ps
   * - clock slew at TT
     - 60 ps
     - 33.7 ps (latency 284 ps at SS)
   * - sustained throughput
     - >= 1.0 pixel per cycle
     - 1.257
   * - peak throughput (96 cycles)
     - >= 1.33 pixel per cycle
     - 1.667
   * - utilization of the frozen outline
     - 56% at RTL freeze
     - 55.3% routed
   * - die area (frozen outline)
     - <= 25,581 um2
     - 25,580 um2 (184.68 x 138.51 um)
   * - aspect ratio
     - 1 to 1.5
     - 1.344 (core 180.36 x 134.19 um)
   * - SLVT share
     - <= 35% of cells
     - 6.5%
   * - static IR drop (3 mW per SRAM)
     - <= 2% per rail
     - 0.98% (estimate, abstract SRAM)
   * - routing
     - signals on M1 to M7
     - M2 to M7, 0 router and 0 deck violations
   * - slice placement
     - every scripted flop within 2 rows, in bit order
     - held, 95 register groups
   * - scan
     - 8 chains on ``clk_core``, 1 on ``clk_ring``
     - 9 chains shift in simulation of the routed netlist
   * - coverage
     - 90% of lines and branches
     - 99.4% lines, 99.3% branches
   * - mutants
     - 85% of 30, 70% of 20 control
     - 100%, 85% (17 of 20)
   * - cells
     - about 50,000 (estimate)
     - 38,914 placed (2,965 hold buffers), 32,186 synthesized
   * - power at TT on the workload
     -
     - 74.6 mW (estimate): SRAMs 58.2, logic 16.4 (clock 4.4, sequential
       9.0, combinational 3.0)
   * - equivalence, routed netlist against the RTL
     - proved
     - proved with ``golden_x: free``

The power figure is an estimate, and it counts the SRAMs twice. Of the
74.6 mW in the sign-off report of run r15, 58.2 mW is the ten SRAMs. Each is
counted as its abstract Liberty view's power on the workload (2.8 mW) plus
the 3 mW that the specification gives for an SRAM at full load, which the
sign-off configuration adds to every SRAM instance. The logic draws 16.4 mW:
4.4 mW in the clock network, 9.0 mW in sequential cells and 3.0 mW in
combinational cells. The IR drop check loads each SRAM with the same 5.8 mW,
so the drop figures overstate the SRAMs' share as well. Every later release
is counted the same way.

Open points
~~~~~~~~~~~

* Three mutants of the release 1.0 draw survive that change no output at
  the ports (verification notes, Mutants).
* Releases 1.0 to 1.2: two banks stay more than the 100 ps read limit ahead
  of their read registers at SS, which costs 115 hold buffers there (run
  r12), and the legalizer after global placement moves 138 cells by more
  than 10 um, at most 44.5 um (floorplan notes, Legalization).

Release 1.1
-----------

Release 1.1 is commit ``bbabbfb``. From it, bit 15 of each result is the edge
flag, set when the clamp range and not the search gave the position. It is
an ECO on the routed release 1.0 database: five new flops, 19 gates, 27
delay buffers and a field of 168 spare cells, with no release 1.0 cell moved
(picture in the ECO notes, Release 1.1: the edge flag). It gave **SIGNOFF
PASS** with the release bars (run r18).

What it closed
~~~~~~~~~~~~~~

* Specification and interface specification of the edge flag with its
  boundary cases, the model and its hand-worked tests, the cases and the
  testbench, each as a patch in ``eco/`` that make applies to a copy of the
  frozen sources. The directed ``edge_flag`` case has 27 covers, all hit
  (verification notes, Edge flag (release 1.1)).
* The ECO stages (``flow/eco1/``, ECO notes, Release 1.1: the edge flag): a
  register-by-register netlist comparison that found the five new and five
  changed registers of the plan, the copied cones, slice sites of the ECO's
  own, scan links, a spare field of 21 clusters in every channel, lane
  region and the middle band (6.9 spares per 1,000 um2 of core, every core
  point within 53 um of a spare of each kind), hold repair on the change's
  endpoints only, incremental route, fill and GDS.
* The release 1.0 database rebuilds from the frozen sources with run r15's
  ``final.def`` digest, and ``fxe`` still gives SIGNOFF PASS on it (run
  r17).
* ``fxe_eco1`` gives SIGNOFF PASS with its ``[frozen]`` table and goals (run
  r17), the project's checks and the floorplan check pass on the ECO layout,
  and the routed netlist is proved equal to the patched RTL.
* Views from the ECO layout with the model check passing at every corner
  (within 3.5 ps, run r17). What changed at the ports is in the integration
  notes, Release 1.1 at the ports.
* E1 to E5 of the review of the change (design review, Release 1.1).

Release run
~~~~~~~~~~~

From a clean checkout of ``bbabbfb`` we ran::

    make views-files
    make signoff SIGNOFF_ECO_FLAGS=--release
    make views

They rebuilt release 1.0 with run r15's ``final.def`` digest and the ECO on
it, and gave **SIGNOFF PASS** on ``fxe`` (29 checks) and on ``fxe_eco1``
with the release bars (32 checks, the planted fault caught, the frozen
table, the goals and the recorded figures held, nothing pending), the
project's checks on both layouts, both routed equivalences, the model check
of the release 1.1 views (largest difference 3.5 ps) and the manifest, in 26
minutes on ten cores (run r18). The ECO layout's digest is
``2035dd39ef136594...`` (run r17). The hand-off views were those of ``make
views`` (integration notes), and are now those of ``make views
VIEWS_LAYOUT=build/eco1/pnr``. Power and IR drop, and every SRAM path, rest
on the abstract SRAM and are estimates.

The release 1.1 targets are ``make eco-sources``, ``make eco-model``, ``make
eco-gds``, ``make eco-checks``, ``make eco-equiv`` and ``make eco-picture``.
CI applies the patches, runs the patched model's tests, the level's source
groups and its early sign-off on its synthesized netlist.

Results
~~~~~~~

From the whole run r17 on commit ``2fc2a15``, which the release run r18 on
commit ``bbabbfb`` repeated exactly.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1 (run r17)
   * - core clock, setup at SS 0.63 V 100 C
     - 1.0 ns
     - +29.7 ps
   * - hold at FF
     - >= 0
     - +7.2 ps (SS +18.9 ps, TT +14.2 ps)
   * - port registers against the mean clock arrival
     - 50 ps
     - 14.6 ps
   * - clock slew at TT
     - 60 ps
     - 37.2 ps (latency 284 ps at SS)
   * - sustained throughput
     - >= 1.0 pixel per cycle
     - 1.257
   * - peak throughput (96 cycles)
     - >= 1.33 pixel per cycle
     - 1.667
   * - utilization of the frozen outline
     - 56% at RTL freeze
     - 55.4% routed
   * - die area (frozen outline)
     - <= 25,581 um2
     - 25,580 um2, the same outline, held by the frozen check
   * - aspect ratio
     - 1 to 1.5
     - 1.344
   * - SLVT share
     - <= 35% of cells
     - 6.5%
   * - static IR drop (3 mW per SRAM)
     - <= 2% per rail
     - 0.98% (estimate)
   * - routing
     - signals on M1 to M7
     - M2 to M7, 0 and 0
   * - slice placement
     - every scripted flop within 2 rows, in bit order
     - held, 95 groups with the five new W-stage sites
   * - scan
     - 8 chains on ``clk_core``, 1 on ``clk_ring``
     - 9 chains shift, spare flops in them
   * - coverage
     - 90% of lines and branches
     - 99.4%, 99.3%
   * - mutants
     - 85% of 30, 70% of 20 control
     - 100%, 90% (18 of 20)
   * - cells
     - about 50,000 (estimate)
     - 39,128 placed (2,992 hold buffers)
   * - power at TT on the workload
     -
     - 74.7 mW (estimate): SRAMs 58.2, logic 16.4
   * - equivalence, routed netlist against the RTL
     - proved
     - proved against the patched RTL

Release 1.1 adds 0.05 mW of logic power.

ECO targets
~~~~~~~~~~~

The ECO targets are the goals of ``signoff/fxe_eco1.toml``, set from the
plan of the change before its first ECO run (ECO notes, Release 1.1: the
edge flag, Sign-off).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1 (run r17)
   * - release 1.0 cells moved or resized
     - 0
     - 0 and 0
   * - cells added and removed
     - at most 300 and 20
     - 219 and 5
   * - nets rerouted
     - at most 500
     - 249

Open points
~~~~~~~~~~~

* The five ``w_edge_q`` sites stand 0.9 to 4.1 um from their column's next
  slot in the release 1.1 and 1.2 layouts, because the routed rows at the
  end of each W column are full and no 1.0 cell may move (run r16). Each
  flop stands on its site. Release 2.0 places them in their columns.
* Two survivors of the level's mutant draw change no output at the ports
  (verification notes, Mutants). The draw put one mutant on the new lines
  (caught), and two other draws put none there, so the edge-flag logic rests
  on 66 mutations applied by hand, all caught by the ``edge_flag`` test,
  rather than on the sign-off's draw.

Release 1.2
-----------

Release 1.2 is commit ``6a9fc9e``. From it, the phase field of the
configuration ring resets to 0, so a frame run before the host programs the
ring is shown unextrapolated. It is a metal-only ECO on the routed release
1.1 database: six spare cells of that field rewired on M1 to M5, no cell
added, removed, moved or resized, 16 nets rerouted.

What it closed
~~~~~~~~~~~~~~

* Interface specification and specification with the new reset value and
  what a host sees after each reset. The model, its hand-worked tests, the
  cases and the testbench are patches in ``eco/`` applied after release
  1.1's. Four directed tests with covers: the reset-value frame after a ring
  reset and a core reset with nothing programmed, the segment shifted out
  after a ring reset bit by bit, the reset cases with the new default, and a
  programmed phase of 192 against the model (verification notes, Release
  1.2: phase reset value).
* The ECO stages (``flow/eco2/``, ECO notes, Release 1.2: phase reset
  value): a comparison that pairs registers by RTL name and finds the four
  changed registers and none added or lost, each patch derived as old D and
  not an existing reset net, mapped onto free spares nearest first, taps
  only on nets whose wires lie on M1 to M5, the 16 rewired nets routed on M2
  to M5. No cell is added, removed, moved or resized, fill included.
* Releases 1.0 and 1.1 rebuild with the ``final.def`` digests of runs r15
  and r17, and ``fxe``, ``fxe_eco1`` and ``fxe_eco2`` give SIGNOFF PASS in
  one run with the project's checks and the routed equivalences (run r20),
  and from a clean checkout with the release bars on ``fxe_eco2`` (run r21,
  and again in run r22).
* The routed equivalence of release 1.2 runs with the release 1.2 synthesis
  stages as pairing hints, their register ladder renamed to the routed
  netlist's flops of the same RTL registers. Without hints the search had
  proved in runs r20 and r21 but ended undecided from another clean
  checkout, and there it proves only at four threads or more. With the
  hints it proved from clean checkouts at two, four and eight threads (run
  r22).
* Views from the release 1.2 layout with the model check passing at every
  corner (within 3.5 ps, run r21). Nothing changes at the pins, and what a
  host sees of the new reset value is in the integration notes, Release 1.2
  at the ports.
* Release 1.2's own spare list (``eco/eco2_spare_cells.tsv``), each used
  spare marked with its register, held by ``[[rebuilt]]``. The free spares
  left are given below.
* P1 to P4 of the review of the change (design review, Release 1.2).

.. list-table::
   :header-rows: 1

   * - kind
     - free
     - band
     - channels
     - gap
     - lane regions
   * - AO22
     - 19
     - 7
     - 5
     - 2
     - 5
   * - INV
     - 19
     - 7
     - 5
     - 2
     - 5
   * - NOR2
     - 19
     - 7
     - 5
     - 2
     - 5
   * - NAND2
     - 21
     - 9
     - 5
     - 2
     - 5
   * - BUF
     - 21
     - 9
     - 5
     - 2
     - 5
   * - flop
     - 21
     - 9
     - 5
     - 2
     - 5

Clusters 15 and 16 in the band, next to the configuration registers, each
keep their flop, NAND2 and BUF.

Release run
~~~~~~~~~~~

A clean clone ran the release in two parts (run r21)::

    make views-files                           # on 984587e
    make signoff SIGNOFF_ECO2_FLAGS=--release  # on 984587e, through fxe_eco1
    make eco2-gds views-files                  # on 6a9fc9e
    signoff run signoff/fxe_eco2.toml --release
    make eco2-checks
    make views

It rebuilt releases 1.0, 1.1 and 1.2 with the ``final.def`` digests of runs
r15, r17 and r20 (``70618fd476a5c8b0...``, ``2035dd39ef136594...``,
``9c84f7f3941af704...``) and the same spare lists, and gave **SIGNOFF PASS**
on ``fxe`` (29 checks), ``fxe_eco1`` (31) and ``fxe_eco2`` with the release
bars (32 checks: lock, frozen with no exception, goals, rebuilt, the planted
fault caught and the recorded figures held, nothing pending), the project's
checks and the routed equivalence at each level, the model check of the
release 1.2 views (largest difference 3.46 ps) and the manifest. The first
part of that run was made on commit ``984587e``, which differs from
``6a9fc9e`` only in two tests of the release 1.2 testbench and in documents,
and ``fxe_eco2`` was signed off on ``6a9fc9e`` itself.

The release 1.2 equivalence of that run searched without hints, and such a
search later ended undecided from another clean checkout. With hints it
proved there and at every level in a second whole run from a clean checkout
(run r22). ``make views VIEWS_LAYOUT=build/eco2/pnr`` gives the release 1.2
views.

The release 1.2 targets are ``make eco2-sources``, ``make eco2-model``,
``make eco2-gds``, ``make eco2-checks``, ``make eco2-equiv``, ``make
eco2-default-frame`` and ``make eco2-picture``. CI applies the patches after
those of release 1.1, runs the patched model's tests, the level's source
groups, its early sign-off on its synthesized netlist and the whole
reset-value frame on the RTL (``make eco2-default-frame``).

Results
~~~~~~~

From the whole run r20 on commit ``16241c5``, which the release run r21 on
commit ``6a9fc9e`` repeated.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2 (run r20)
   * - core clock, setup at SS 0.63 V 100 C
     - 1.0 ns
     - +29.7 ps
   * - hold at FF
     - >= 0
     - +7.2 ps (SS +18.9 ps, TT +14.2 ps)
   * - port registers against the mean clock arrival
     - 50 ps
     - 14.6 ps
   * - clock slew at TT
     - 60 ps
     - 37.2 ps (latency 284 ps at SS)
   * - sustained throughput
     - >= 1.0 pixel per cycle
     - 1.257
   * - peak throughput (96 cycles)
     - >= 1.33 pixel per cycle
     - 1.667
   * - utilization of the frozen outline
     - 56% at RTL freeze
     - 55.4% routed
   * - die area (frozen outline)
     - <= 25,581 um2
     - 25,580 um2, held by the frozen check
   * - aspect ratio
     - 1 to 1.5
     - 1.344
   * - SLVT share
     - <= 35% of cells
     - 6.5%
   * - static IR drop (3 mW per SRAM)
     - <= 2% per rail
     - 0.98% (estimate)
   * - routing
     - signals on M1 to M7
     - M2 to M7, 0 and 0, the change on M2 to M5 only
   * - slice placement
     - every scripted flop within 2 rows, in bit order
     - held, no cell moved
   * - scan
     - 8 chains on ``clk_core``, 1 on ``clk_ring``
     - 9 chains shift, the same chains
   * - coverage
     - 90% of lines and branches
     - 99.4%, 99.3%
   * - mutants
     - 85% of 30, 70% of 20 control
     - 100%, 90% (18 of 20)
   * - cells
     - about 50,000 (estimate)
     - 39,128 placed, the same cells
   * - power at TT on the workload
     -
     - 74.7 mW (estimate): SRAMs 58.2, logic 16.4
   * - equivalence, routed netlist against the RTL
     - proved
     - proved against the twice-patched RTL

Release 1.2 adds no logic power that shows at 0.01 mW.

ECO targets
~~~~~~~~~~~

The ECO targets are the goals of ``signoff/fxe_eco2.toml``, set from the
plan of the change before its first ECO run (ECO notes, Release 1.2: phase
reset value, Sign-off).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2 (run r20)
   * - cells added, removed, moved or resized, fill included
     - 0
     - 0, 0, 0 and 0
   * - nets rerouted
     - at most 100
     - 16
   * - wires and vias from V5 up
     - unchanged
     - unchanged, held by the frozen check

Open points
~~~~~~~~~~~

* The reset values of ``pending_q[7]`` and ``phase_q[7]`` cannot be seen at
  the ports (the ring's answer overwrites the pending set before
  ``tile_tready`` rises, and each frame start reloads the active phase), so
  the testbench passes with either left at 128. Only the equivalence checks
  hold them.
* The sign-off's bench runs stop the reset-value frame after tile (1, 1).
  The whole 135 x 135-tile frame, with its last tile row, runs in ``make
  eco2-default-frame`` (CI and ``make signoff``), where rows 2 to 133 are
  held to the phase-0 rule rather than to the model. No test resets the ring
  in the middle of shifting a segment.
* Two survivors of the level's mutant draw change no output at the ports.
  The draw put no mutant on the changed reset value, which rests on
  mutations applied by hand. Two further draws left nine survivors in logic
  of release 1.0: two now have tests, and seven change no result at the
  ports (verification notes, Further mutant draws).

Release 2.0
-----------

Release 2.0 is commit ``0e88964``, the five-lane part at 1.0 GHz. It is a new
layout of the release 1.2 function, laid out from synthesis inside the pins
and outline of release 1.2, with clock gates on the packer's beat buffer and
the dispatcher's constant copies. It draws 12.48 mW of logic power on
5,965 um2 of cells, against 16.44 mW and 6,286 um2 for release 1.2.

What it closed
~~~~~~~~~~~~~~

* Run r23 breaks release 1.2 down by class, unit, register group and clock
  gate, hold buffers by cause and area by class, with the saving expected of
  each change, before the first layout run (``scripts/power_breakdown.py``,
  ``scripts/report_hold_buffers.tcl``).
* The release 2.0 RTL is release 1.2's with ``eco/lp_rtl.patch``: one clock
  gate per beat-buffer entry, enabled by its write strobe, and one per lane
  for the 600 constant copies, enabled by ``consts_load``. Six assertions in
  the RTL check the new gates, and ``make lp-assertions`` shows each firing
  on its own broken enable. The locked testbench passes its twelve runs on
  it, with coverage 99.4% and 99.3% and mutants 30 of 30 and 18 of 20.
* Synthesis at high effort with a script of its own, and a layout flow of
  its own (``flow/lp/``): the outline and pins read from release 1.2, the
  spare field placed from the start (list in ``flow/lp/spare_cells.tsv``),
  the write broadcast buffered at the channel mouths (cells moved over 10 um
  by the legalizer from 138 to 12), each gated subtree balanced against its
  neighbours, a bank clock trim that brings the two banks of run r12 within
  the read limit, 5 ps of hold margin on global routes, and a recovery stage
  after the routed round (runs r24, r25).
* Hold buffers outside the port paths: target 1,900 set from the trial
  placement, tree and routed round before closure (run r24), 1,654 routed,
  none at the SRAM read registers. ``make lp-checks`` fails above the
  target.
* ``fxe_lp`` gives **SIGNOFF PASS** with both goals met (12.48 mW, 5,965.1
  um2), its ``[frozen]`` table holding the pins, pin order and outline of
  release 1.2, and the project's checks pass on the layout, the layout
  target check holding the die and core to release 1.2's (run r26), and
  again from a clean checkout with the release bars (run r27).
* Views from the release 2.0 layout, now with timing models of the shift
  mode at SS, TT and FF, and the model check passing in both modes at every
  corner (within 2.53 ps, run r26). Releases 1.0 to 1.2 keep their views
  through ``VIEWS_LAYOUT``.
* Q1 to Q5 of the review of the release 2.0 plan (design review, Release
  2.0).

Release run
~~~~~~~~~~~

From a clean clone of ``0e88964`` we ran (run r27)::

    make views-files
    make signoff SIGNOFF_LP_FLAGS=--release
    make views

It rebuilt releases 1.0, 1.1 and 1.2 with the ``final.def`` digests of runs
r15, r17 and r20 and release 2.0 with that of runs r25 and r26
(``29b4ed3ecd56e3f0...``), and ``make signoff SIGNOFF_LP_FLAGS=--release``
gave **SIGNOFF PASS** on ``fxe`` (29 checks), ``fxe_eco1`` (31),
``fxe_eco2`` (31) and ``fxe_lp`` with the release bars (32 checks: lock,
frozen with no exception, goals, rebuilt, both planted faults caught and the
recorded figures held, nothing pending), with the project's checks and the
routed equivalence at each level, the release 1.2 one included, in 104
minutes on four jobs. The model check of the release 2.0 views passed in
both modes at every corner (largest difference 2.53 ps) and the manifest was
written (run r27). ``make views VIEWS_LAYOUT=build/lp/pnr`` gives the release
2.0 views.

The release 2.0 targets are ``make lp-sources``, ``make lp-synth``, ``make
lp-gds``, ``make lp-checks`` and ``make lp-equiv``. CI runs them as a second
group beside that of releases 1.0 to 1.2: it builds the release 2.0 sources
and runs their model tests, the gate assertions against their broken enables
(``make lp-assertions``), the level's source groups, its synthesis and its
early sign-off on the synthesized netlist.

Results
~~~~~~~

From the whole run r26 on commit ``d8d24c2``, which the release run r27 on
commit ``0e88964`` repeated. The README gives the same column in short.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0 (run r26)
   * - core clock, setup at SS 0.63 V 100 C
     - 1.0 ns
     - +27.4 ps (shift +846.7 ps)
   * - hold at FF
     - >= 0
     - +6.1 ps (SS +24.6 ps, TT +13.0 ps)
   * - port registers against the mean clock arrival
     - 50 ps
     - 18.7 ps
   * - clock slew at TT
     - 60 ps
     - 34.5 ps (latency 285 ps at SS)
   * - sustained throughput
     - >= 1.0 pixel per cycle
     - 1.257
   * - peak throughput (96 cycles)
     - >= 1.33 pixel per cycle
     - 1.667
   * - utilization of the frozen outline
     - 56% at RTL freeze
     - 54.0% routed, reported (review Q1)
   * - die area (frozen outline)
     - <= 25,581 um2
     - 25,580 um2, release 1.2's die and core, held by the frozen check
   * - aspect ratio
     - 1 to 1.5
     - 1.344
   * - SLVT share
     - <= 35% of cells
     - 4.3%
   * - static IR drop (3 mW per SRAM)
     - <= 2% per rail
     - 0.98% (estimate)
   * - routing
     - signals on M1 to M7
     - M2 to M7, 0 and 0
   * - slice placement
     - every scripted flop within 2 rows, in bit order
     - held, 95 groups, ``w_edge_q`` in its W column
   * - scan
     - 8 chains on ``clk_core``, 1 on ``clk_ring``
     - 9 chains shift, spare flops in them
   * - coverage
     - 90% of lines and branches
     - 99.4%, 99.3%
   * - mutants
     - 85% of 30, 70% of 20 control
     - 100%, 90% (18 of 20)
   * - cells
     - about 50,000 (estimate)
     - 35,656 placed (2,542 hold buffers, 1,654 outside port paths), 28,921
       synthesized
   * - power at TT on the workload
     -
     - 70.7 mW (estimate): SRAMs 58.2, logic 12.48 (clock 3.48, sequential
       6.18, combinational 2.82)
   * - equivalence, routed netlist against the RTL
     - proved
     - proved against the gated RTL

Release 2.0 draws 12.48 mW of logic, so the block's 70.7 mW follows the
logic with the same SRAM share (run r26).

Goals
~~~~~

The release 2.0 goals are those of the locked
``signoff/fxe_lp.limits.toml``.

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - release 1.2 (run r20)
     - release 2.0 (run r26)
   * - logic power at TT on the workload
     - at most 14.0 mW
     - 16.44 mW
     - 12.48 mW
   * - standard-cell area, spares included
     - at most 6,000 um2
     - 6,286 um2
     - 5,965.1 um2
   * - pins, pin order, die and core
     - those of release 1.2
     -
     - held by the frozen check

Open points
~~~~~~~~~~~

* Lane 1 bank 0 leads its read registers by 103.9 ps at SS on extracted
  wires, 3.9 ps over the limit (96.5 ps on placement estimates), with no
  hold buffer at its read registers, and four banks lead their launching
  registers at FF by 38.3 to 43.5 ps, under the 45 ps aim (run r25,
  clocking notes, Release 2.0).
* Twelve cells still move more than 10 um in legalization, one placer
  repeater by 55.7 um (floorplan notes, Release 2.0).
* The port paths take 888 hold buffers (726 in release 1.2), since their
  count follows the port registers' skew, which the plan leaves as it was.
  A clock tree sized for the slew limit alone was tried and not kept (run
  r25).
* The locked testbench keeps ``scan_en`` at 0, so the gate assertions never
  run with the gates open for scan, and on the netlists the gates are held
  by the equivalence checks alone. Three of the six broken enables change no
  port in the assertion run, so only their assertions catch them
  (verification notes, Release 2.0: clock gates).

Release 3.0
-----------

Release 3.0 is commit ``4a06bc3``, the 1.2 GHz grade of the release 2.0
function: a new layout at 0.833 ns with a rebalanced search loop, in the
same pins and outline, so the SoC top can take either grade into the same
hole. It draws 16.13 mW of logic power at 1.2 GHz on 6,238 um2 of cells.

.. figure:: images/fxe_routed.png

   Release 3.0 as routed, at the scale of the four-lane picture in the
   README. Three lane SRAM pairs stand along the north edge and two along
   the south, each pair facing its slice channel, with the lanes' pipeline
   registers in bit-ordered columns and the loader, dispatcher and packer in
   the middle band.

What it closed
~~~~~~~~~~~~~~

* The functional SDC takes its period from ``::fxe_core_period`` (1000 ps
  when unset), and releases 1.0 to 2.0 rebuild from it with the
  ``final.def`` digests of runs r15, r17, r20 and r25.
* Run r28 synthesized and laid out four versions of the RTL at 0.833 ns
  with SLVT before the first release 3.0 layout, and gives each loop stage's
  worst slack at synthesis, placement, tree and routing, the flops added by
  stage, area, SLVT share, hold buffers and power. Synthesis at the grade's
  period closes the loop alone with 16 to 23 ps. A full rebalance (138 flops
  a lane) missed the area and power goals, and the lean rebalance (30 flops
  a lane) was kept.
* The release 3.0 RTL is release 2.0's with ``eco/hs_rtl.patch``: the loop
  rebalanced at eight stages with the read registers behind the SRAM and the
  same slot order (no bank swap, rounding folded in, the target folded into
  the P1 tree from registered phase digits, bound tests as signs of their
  own sums), the result port from flops that drive only their pins, with
  ``result_tready`` selecting between two prepared next states, the packer's
  and loader's decodes registered from next-state values, gate enables from
  registers, and the fill selector in two stages with ``12 L + 4`` credits
  and a buffer of ``3 L`` beats. The locked testbench passes its twelve runs
  with the workload at 0.833 ns, coverage 99.4% and 99.3%, mutants 30 of 30
  and 17 of 20, and the six gate faults fire their assertions (``make
  hs-assertions``). The interface latency that changes is in the
  specification and the integration notes, Release 3.0 at the ports.
* Synthesis at 0.833 ns (``tools/synth_hs.tcl``) and a layout flow of its
  own (``flow/hs/``): release 2.0's stages with setup repair at placement,
  stage-slack reports at every stage, and the recovery stage, which brought
  SLVT from 5.8 to 4.8%.
* ``fxe_hs`` gives **SIGNOFF PASS** (run r29): setup +28.1 ps at SS, hold
  +6.7 ps at FF, 16.13 mW of logic power (goal 16.8 mW), 6,238.1 um2 of
  cells (goal 6,300 um2), its ``[frozen]`` table holding the pins, pin order
  and outline of release 1.2 with no exception, and the spare list held by
  ``[[rebuilt]]``. ``make hs-checks`` passes: scan shift, the layout targets
  with utilization 55.16% and the die and core of release 1.2, the slice
  report, SLVT, the four-state check, hold buffers by cause (2,637 outside
  the port paths, ceiling 2,700), port register skew within 30 ps at every
  corner, and the routed netlist proved equal to the release 3.0 RTL.
* Views from the release 3.0 layout at 833 ps, both modes at SS, TT and FF,
  with the model check passing within 1.21 ps (run r29). The views of older
  releases come through ``VIEWS_LAYOUT``.
* H1 to H5 of the review of the release 3.0 plan (design review, Release
  3.0).

Release run
~~~~~~~~~~~

From a clean clone of ``4a06bc3`` we ran (run r30)::

    make views-files
    make signoff SIGNOFF_HS_FLAGS=--release
    make views

It rebuilt releases 1.0 to 2.0 with the ``final.def`` digests of runs r15,
r17, r20 and r25 and release 3.0 with that of run r29
(``324962f0a9ac692e...``), and ``make signoff SIGNOFF_HS_FLAGS=--release``
gave **SIGNOFF PASS** on ``fxe`` (29 checks), ``fxe_eco1`` (31),
``fxe_eco2`` (31), ``fxe_lp`` (31) and ``fxe_hs`` with the release bars (32
checks: lock, frozen with no exception, goals, rebuilt, both planted faults
caught and the recorded figures held, nothing pending), with the project's
checks and the routed equivalence at each level, in 117 minutes on four
jobs. The project's own checks, the equivalence of each routed netlist with
its RTL and the timing models' check against flat timing passed on the same
layouts. The model check of the release 3.0 views passed in both modes at
every corner (largest difference 1.21 ps) and the manifest was written (run
r30). ``make views`` gives the release 3.0 views.

The release 3.0 targets are ``make hs-sources``, ``make hs-synth``, ``make
hs-gds``, ``make hs-checks``, ``make hs-port-skew`` and ``make hs-equiv``.
CI runs a third group for release 3.0, as for release 2.0 (``make hs-model
hs-assertions hs-function hs-synth hs-early``).

Results
~~~~~~~

From the whole run r29 on commit ``9cd6776``, which the release run r30 on
commit ``4a06bc3`` repeated. The README gives the same column in short.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.0 (run r29)
   * - core clock, setup at SS 0.63 V 100 C
     - 0.833 ns
     - +28.1 ps (shift +846.1 ps)
   * - hold at FF
     - >= 0
     - +6.7 ps (SS +22.8 ps, TT +12.9 ps)
   * - port registers against the mean clock arrival
     - 50 ps
     - 23.8 ps (sign-off's bound 41.7 ps, project's check 30 ps)
   * - clock slew at TT
     - 60 ps
     - 32.8 ps (latency 287.5 ps at SS)
   * - sustained throughput
     - >= 1.0 pixel per cycle
     - 1.257 (1.51 Gpixel/s)
   * - peak throughput (96 cycles)
     - >= 1.33 pixel per cycle
     - 1.667
   * - utilization of the frozen outline
     - 56% at RTL freeze
     - 55.2% routed, reported
   * - die area (frozen outline)
     - <= 25,581 um2
     - 25,580 um2, release 1.2's die and core, held by the frozen check
   * - aspect ratio
     - 1 to 1.5
     - 1.344
   * - SLVT share
     - <= 35% of cells
     - 4.8%
   * - static IR drop (3 mW per SRAM)
     - <= 2% per rail
     - 1.07% VSS, 0.92% VDD (estimate)
   * - routing
     - signals on M1 to M7
     - M2 to M7, 0 and 0
   * - slice placement
     - every scripted flop within 2 rows, in bit order
     - held, 95 groups
   * - scan
     - 8 chains on ``clk_core``, 1 on ``clk_ring``
     - 9 chains shift, spare flops in them
   * - coverage
     - 90% of lines and branches
     - 99.4%, 99.3%
   * - mutants
     - 85% of 30, 70% of 20 control
     - 100%, 85% (17 of 20)
   * - cells
     - about 50,000 (estimate)
     - 37,332 placed (3,564 hold buffers, 2,637 outside port paths), 29,683
       synthesized
   * - power at TT on the workload
     -
     - 79.7 mW (estimate) at 1.2 GHz: SRAMs 63.6, logic 16.13 (clock 4.93,
       sequential 7.55, combinational 3.65)
   * - equivalence, routed netlist against the RTL
     - proved
     - proved against the release 3.0 RTL

Release 3.0 runs the workload at 0.833 ns, where the SRAMs' share is
63.6 mW and the logic 16.13 mW, 13.4 pJ a cycle against release 2.0's
12.5 pJ (run r29).

Goals
~~~~~

The release 3.0 limits and goals are those of the locked
``signoff/fxe_hs.limits.toml``.

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - release 1.2 (run r20)
     - release 2.0 (run r26)
     - release 3.0 (run r29)
   * - logic power at TT on the workload, run at 0.833 ns
     - at most 16.8 mW
     -
     - 12.48 mW at 1.0 GHz
     - 16.13 mW
   * - standard-cell area, spares included
     - at most 6,300 um2
     - 6,286 um2
     - 5,965.1 um2
     - 6,238.1 um2
   * - pins, pin order, die and core
     - those of release 1.2
     -
     -
     - held by the frozen check

Open points
~~~~~~~~~~~

* Hold buffers outside the port paths rose from 1,654 to 2,637, mostly
  between the lane's gated stage branches (894 to 1,805), because cells
  sized for 0.833 ns shorten the short paths too. The ceiling of ``make
  hs-checks`` (2,700) was set from the trials of run r28, not before them.
* Two banks lead their read registers by 103.1 and 100.4 ps at SS, over the
  100 ps limit, and lane 0 bank 0 leads its launching registers at FF by
  41.9 ps, under the 45 ps aim (release 2.0: one bank over the read limit
  and four under the write aim). Each bank sits within 5 ps of both bounds
  on estimates, so trimming one bound breaks the other (clocking notes,
  Release 3.0).
* 29 cells move more than 10 um in legalization (12 in release 2.0), mostly
  inverters and buffers that timing-driven placement adds at 0.833 ns
  outside the lane groups (floorplan notes, Release 3.0).
* One control mutant in the dispatcher's credit test survives. With ``12 L
  + 4`` credits it only delays a tile's last group by one cycle when no
  credit is left and a beat returns at once, with the same results, so no
  check at the ports can catch it. The workload's exact throughput falls by
  one cycle a frame, hidden by the ``FIGURE`` line's rounding (verification
  notes, Release 3.0: the 1.2 GHz grade).

Release 4.0
-----------

Release 4.0 is commit ``3ec5ef2``, the four-lane part: the release 2.0
function at four lanes and eight SRAMs, at 1.0 GHz, in an outline of its own
of 141.48 x 138.51 um (19,596 um2, 23.4% less die than the five-lane parts),
with 1.10 pixels a cycle sustained, 9.72 mW of logic power and 4,727 um2 of
cells. Its four lane pairs stand in the corners of the outline, with the
lane regions, loader, dispatcher and packer in the band between them, and
release 1.2's pins keep their order along each edge. The README shows its
layout.

What it closed
~~~~~~~~~~~~~~

* The release 4.0 RTL is release 2.0's with ``eco/l4_rtl.patch``, which
  sets the top's ``LANES`` default to 4. The twelve locked runs were first
  run on it: run 4 stops at the watchdog in ``eye_after_stall``, as the
  plan's review found (F1), and the rest pass. The release 4.0 testbench
  patch (``eco/l4_bench.patch``, after the two locked ones) sets the bench's
  ``LANES`` to 4 and the test's allowance to ``64 - 3 x LANES`` beats. The
  twelve runs pass with every per-lane cover hit in each of the four lanes,
  coverage 99.4% and 98.2%, mutants 29 of 30 and 18 of 20. The gate faults
  fire their assertions at four lanes (``make l4-assertions``), with the
  late entry enable in place of the first-beat fault, which is the correct
  design there (F2). The locked testbench is unchanged.
* Synthesis with the release 2.0 script (21,728 cells, 3,530 um2), a trial
  placement and clock tree with sign-off power split by unit (9.76 mW, F3),
  and the outline sized from the first routed layout. 56% needs a die of
  19,807 um2, so the ceiling of 19,600 um2 sets it at 141.48 x 138.51 um and
  utilization rises to 56.7%. It is frozen in ``flow/l4/setup.tcl`` and held
  by the layout check (run r31).
* A layout flow of its own (``flow/l4/``): four corner pairs, the lane
  regions, loader, dispatcher and packer in the band, release 1.2's pins in
  their edge order spread over the new edges, a new power grid with the
  supply pins on M9, release 2.0's stages, and a clock stage that balances
  the port registers' gates again after the bank clock lead (runs r31,
  r32). Releases 1.0 to 3.0 keep their flows and digests.
* ``fxe_l4`` gives **SIGNOFF PASS** with every goal met (run r32): setup
  +31.5 ps at SS, hold +7.6 ps at FF, 9.72 mW of logic power (goal 11.5 mW),
  4,726.5 um2 of cells (goal 4,800 um2), a die of 19,596 um2 (goal 19,600
  um2), 1.105 and 1.333 pixels a cycle, IR drop 0.98%, and its ``[frozen]``
  table holding release 1.2's pin order. ``make l4-checks`` passes: scan
  shift through nine chains, the layout targets with the frozen outline, the
  slice report (76 groups), SLVT 6.5%, the four-state check, the floorplan
  check, hold buffers by cause (1,938 outside the port paths, target 2,100),
  port register skew within 30 ps at every corner, and the routed netlist
  proved equal to the release 4.0 RTL.
* Views from the four-lane layout (``make l4-views``) with the model check
  passing within 3.09 ps in both modes at every corner. The outline, pin
  positions, throughput and power for the SoC top are in the integration
  notes, Release 4.0 at the ports.
* F1 to F3 of the review of the release 4.0 plan (design review, Release
  4.0).

Release run
~~~~~~~~~~~

A clean clone of ``3ec5ef2``, with an empty home folder and nothing built,
ran (run r33)::

    make signoff SIGNOFF_L4_FLAGS=--release
    make l4-views

The first command rebuilt releases 1.0 to 3.0 with the ``final.def``
digests of runs r15, r17, r20, r25 and r29 and release 4.0 with that of run
r32 (``ba362d198974ff28...``), built the views that the planted faults read,
and gave **SIGNOFF PASS** on ``fxe`` (29 checks), ``fxe_eco1`` (31),
``fxe_eco2`` (31), ``fxe_lp`` (31), ``fxe_hs`` (31) and ``fxe_l4`` with the
release bars (32 checks: lock, frozen pin order, the five goals, rebuilt,
both planted faults caught and the recorded figures held, nothing pending),
with the project's checks and the routed equivalence at each level, in 146
minutes on four jobs. ``make l4-views`` then passed the model check of the
release 4.0 views in both modes at every corner (largest difference
3.09 ps) and wrote the manifest. It gives the release 4.0 views in
``build/views_l4``.

From release 4.0 on, ``make signoff`` itself builds the hand-off views of
releases 3.0 and 4.0 that their planted faults read (``make views-files``,
``make l4-views-files``), so a release run needs no step before it. The
project checks of releases 2.0 to 4.0 (``make lp-checks``, ``make
hs-checks``, ``make l4-checks``) and the routed equivalence of each ECO
level (``make eco-equiv``, ``make eco2-equiv``) run in ``make signoff``
only.

The release 4.0 targets are ``make l4-sources``, ``make l4-synth``, ``make
l4-gds``, ``make l4-checks``, ``make l4-port-skew``, ``make l4-equiv``,
``make l4-views`` and ``make l4-model-check``. CI runs a fourth group for
release 4.0 (``make l4-model l4-assertions l4-function l4-synth
l4-early``). From a clean clone of ``3ec5ef2`` with an empty home folder,
``.ci/run`` passed all 29 steps in 17 min 13 s on eight jobs, beside a whole
``make signoff`` of another clone: 16 min 23 s for the group of releases 1.0
to 1.2, 5 min 53 s for that of release 2.0, 6 min 7 s for that of release
3.0 and 5 min 42 s for that of release 4.0 (run r33).

Results
~~~~~~~

From the whole run r32 on commit ``4086920``, which the release run r33 on
commit ``3ec5ef2`` repeated. The README gives the same column in short.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 4.0 (run r32)
   * - core clock, setup at SS 0.63 V 100 C
     - 1.0 ns
     - +31.5 ps (shift +797.3 ps)
   * - hold at FF
     - >= 0
     - +7.6 ps (SS +25.3 ps, TT +14.5 ps)
   * - port registers against the mean clock arrival
     - 50 ps
     - 19.7 ps, scan chain ends included (release 4.0 keeps 30 ps, project's
       check 20.4 ps)
   * - clock slew at TT
     - 60 ps
     - 33.1 ps (latency 273 ps at SS)
   * - sustained throughput
     - >= 1.0 pixel per cycle
     - 1.105 (1.10 Gpixel/s)
   * - peak throughput (96 cycles)
     - >= 1.33 pixel per cycle
     - 1.333
   * - utilization of the frozen outline
     - 56% at RTL freeze
     - 56.7% routed, the die's ceiling holding it over 56% (run r31)
   * - die area (frozen outline)
     - <= 19,600 um2
     - 19,596 um2 (141.48 x 138.51 um), an outline of its own
   * - aspect ratio
     - 1 to 1.5
     - 1.022 (core 137.16 x 134.19 um)
   * - SLVT share
     - <= 35% of cells
     - 6.5%
   * - static IR drop (3 mW per SRAM)
     - <= 2% per rail
     - 0.98% VSS, 0.67% VDD (estimate)
   * - routing
     - signals on M1 to M7
     - M2 to M7, 0 and 0
   * - slice placement
     - every scripted flop within 2 rows, in bit order
     - held, 76 groups
   * - scan
     - 8 chains on ``clk_core``, 1 on ``clk_ring``
     - 9 chains shift, spare flops in them
   * - coverage
     - 90% of lines and branches
     - 99.4%, 98.2% (the packer's two-beat arms, unreachable at four lanes)
   * - mutants
     - 85% of 30, 70% of 20 control
     - 96.7% (29 of 30), 90% (18 of 20)
   * - cells
     - about 50,000 (estimate)
     - 27,507 placed (2,654 hold buffers, 1,938 outside port paths), 21,720
       synthesized
   * - power at TT on the workload
     -
     - 56.3 mW (estimate): SRAMs 46.6, logic 9.72 (clock 3.00, sequential
       4.95, combinational 1.77)
   * - equivalence, routed netlist against the RTL
     - proved
     - proved against the release 4.0 RTL

Release 4.0 draws 46.6 mW of its 56.3 mW estimate in its eight SRAMs,
counted as for the other releases (run r32).

Goals
~~~~~

The release 4.0 limits and goals are those of the locked
``signoff/fxe_l4.limits.toml``.

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - five lanes
     - release 4.0 (run r32)
   * - logic power at TT on the workload
     - at most 11.5 mW
     - 12.48 mW (release 2.0, run r26)
     - 9.72 mW (trial 9.76 mW, run r31)
   * - standard-cell area, spares included
     - at most 4,800 um2
     - 5,965.1 um2 (release 2.0, run r26)
     - 4,726.5 um2
   * - die area
     - at most 19,600 um2
     - 25,580 um2 (release 1.0, run r15)
     - 19,596.4 um2
   * - pin edge and order
     - those of release 1.2
     -
     - held by the frozen check (``pin_order``), outline of its own

Open points
~~~~~~~~~~~

* Hold buffers outside the port paths are 1,938, above release 2.0's 1,654
  with a lane fewer, because the bank clock lead moves the south lanes'
  stage gates after their balance. The target of 2,100 was set from the
  first routed layout, and a second balance of every stage gate did not
  lower the routed count (run r31).
* Both lane 0 banks lead their read registers by 105.7 and 105.0 ps at SS,
  over the 100 ps limit, and four banks lead their launching registers at FF
  by 38.3 to 42.8 ps, under the 45 ps aim, as in release 2.0 (clocking
  notes, Release 4.0).
* Utilization is 56.7% because the die's ceiling is below what 56% needs.
* One mutant of the default draw survives besides release 2.0's two, bit 6
  of the credit test's sum, which no credit count reachable at four lanes
  can change. Two further draws leave release 1.2's seven port-invisible
  survivors and no other. The packer's two-beat path stays in the RTL and is
  never exercised, and the case generator's own lane checks still count five
  lanes (verification notes, Release 4.0: four lanes).

Release 5.0
-----------

Release 5.0 is commit ``2de80de``, the four-lane part on half-width
SRAMs: release 4.0's function, results, latency and throughput with each
256 x 64 window bank built from two ``fakeram7_256x32`` macros, sixteen in
all, in release 4.0's outline and with its pins, so that a SoC top whose
memory set offers 32-bit words takes it into the same hole. Each corner
holds a lane's two banks, each bank's two halves facing each other across a
10 um slice channel of their own, with the read and write data split over
the channel's two sides.

.. image:: images/fxe_m32_routed.png
   :alt: the release 5.0 layout, routed, with four halves in each corner

What it closed
~~~~~~~~~~~~~~

* The release 5.0 RTL is release 4.0's with ``eco/m32_rtl.patch``, which
  changes only the bank wrapper's body: the low half holds bits 31:0 of the
  window word, the high half bits 63:32, at the same address, clock, chip
  enable and write enable. A model of the half SRAM of the project's own
  (``tb/fakeram7_256x32.v``) reads the old word on a write and holds its
  output with the chip enable low, and ``make m32-sram-model`` checks it
  alone and in pairs against the 256 x 64 model, and fails the kit's own
  model. The locked testbench of release 4.0 is unchanged, and its twelve
  runs pass with coverage 99.4% and 98.2%, mutants 29 of 30 and 18 of 20,
  and every gate fault of release 4.0 firing its assertion (verification
  notes, Release 5.0: half-width SRAMs).
* Synthesis with the release 2.0 script at four lanes (21,656 cells,
  3,524 um2), a power grid whose macro grid gives each half two M5 pairs,
  M6 straps at 2.7 um and M7 pairs of its own, sized by an IR run on the
  floorplan (0.85% VDD, 0.82% VSS), and a trial placement and clock tree
  with power by unit (9.81 mW) and hold buffers by cause, which kept release
  4.0's target of 2,100 outside the port paths (run r34).
* A layout flow of its own (``flow/m32/``) in release 4.0's outline and
  pins: six columns a corner (low 0, channel 0, high 0, low 1, channel 1,
  high 1), channel rows of 6 um with a tap at both ends, and a clock stage
  with one buffer a bank, the lead and trim before the gate balance and no
  lead onto the clock port's net (runs r34, r35). The flow's shared scripts
  take any number of channels a lane, and releases 1.0 to 4.0 rebuild with
  their digests.
* ``fxe_m32`` gives **SIGNOFF PASS** with every goal met (run r35): setup
  +27.3 ps at SS, hold +7.0 ps at FF, 9.80 mW of logic power (goal
  10.5 mW), 4,697.0 um2 of cells (goal 4,900 um2), a die of 19,596 um2
  (goal 19,600 um2), 1.105 and 1.333 pixels a cycle, IR drop 1.04%, and its
  ``[frozen]`` table holding release 4.0's pins, pin order and outline.
  ``make m32-checks`` passes: scan shift through nine chains, the layout
  targets, the slice report (92 groups), SLVT 7.7%, the four-state check, the
  floorplan check with the channel rows and both supplies over all sixteen
  halves, hold buffers by cause (1,964 outside the port paths, none at the
  SRAM read registers), port register skew within 30 ps at every corner,
  and the routed netlist proved equal to the release 5.0 RTL with the
  sixteen SRAMs compared at their pins.
* Views from the release 5.0 layout (``make m32-views``) with the model
  check passing within 3.43 ps in both modes at every corner, and an
  abstract whose size and 297 pins equal release 4.0's. What changes for
  the SoC top is in the integration notes, Release 5.0 at the ports.
* G1 to G3 of the review of the release 5.0 plan (design review, Release
  5.0).

Release run
~~~~~~~~~~~

A clean clone of ``2de80de``, with an empty home folder and nothing built,
ran (run r36)::

    make signoff SIGNOFF_M32_FLAGS=--release JOBS=6
    make m32-views SIGNOFF_RUN=r36

The first command rebuilt releases 1.0 to 4.0 with the ``final.def``
digests of runs r15, r17, r20, r25, r29 and r32 and release 5.0 with that of
run r35 (``c391ebcffff089f3...``), although scripts that they share had
changed, built the views that the planted faults read, and gave **SIGNOFF
PASS** on all seven levels, ``fxe_m32`` with the release bars (32 checks:
lock, frozen pins, pin order and outline, the five goals, rebuilt, both
planted faults caught and the recorded figures held, nothing pending), with
the project's checks and the routed equivalence at each level, in 129
minutes on six jobs. ``make m32-views`` then passed the model check of the
release 5.0 views in both modes at every corner (largest difference
3.43 ps) and wrote the manifest in ``build/views_m32``.

The release 5.0 targets are ``make m32-sources``, ``make m32-sram-model``,
``make m32-synth``, ``make m32-gds``, ``make m32-checks``, ``make
m32-port-skew``, ``make m32-hold-buffers``, ``make m32-equiv``, ``make
m32-views`` and ``make m32-model-check``. CI runs a group for release 5.0
(``make m32-model m32-sram-model m32-assertions m32-function m32-synth
m32-early``), and release 1.2's steps now run as a group of their own. From
a clean clone of ``687d7a4`` with an empty home folder, ``.ci/run`` passed
all 35 steps in 13 min 1 s on eight jobs, beside the release run (run r36).

Results
~~~~~~~

From the whole run r35 on the layout of commit ``8076c81`` (figures recorded
at ``2de80de``), which the release run r36 repeated. The README gives the
same column in short.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 5.0 (run r35)
   * - core clock, setup at SS 0.63 V 100 C
     - 1.0 ns
     - +27.3 ps (shift +795.7 ps)
   * - hold at FF
     - >= 0
     - +7.0 ps (SS +19.9 ps, TT +12.9 ps)
   * - port registers against the mean clock arrival
     - 50 ps
     - 14.9 ps (release 4.0 keeps 30 ps, project's check 17.9 ps)
   * - clock slew at TT
     - 60 ps
     - 35.0 ps (latency 269 ps at SS)
   * - sustained throughput
     - >= 1.0 pixel per cycle
     - 1.105 (1.10 Gpixel/s)
   * - peak throughput (96 cycles)
     - >= 1.33 pixel per cycle
     - 1.333
   * - utilization of the frozen outline
     - 56% at RTL freeze
     - 56.7% routed, release 4.0's outline
   * - die area (frozen outline)
     - <= 19,600 um2
     - 19,596 um2 (141.48 x 138.51 um), release 4.0's
   * - aspect ratio
     - 1 to 1.5
     - 1.022 (core 137.16 x 134.19 um)
   * - SLVT share
     - <= 35% of cells
     - 7.7%
   * - static IR drop (3 mW per SRAM)
     - <= 2% per rail
     - 1.04% VDD, 0.87% VSS (estimate)
   * - routing
     - signals on M1 to M7
     - M2 to M7, 0 and 0
   * - slice placement
     - every scripted flop within 2 rows, in bit order
     - held, 92 groups
   * - scan
     - 8 chains on ``clk_core``, 1 on ``clk_ring``
     - 9 chains shift, spare flops in them
   * - coverage
     - 90% of lines and branches
     - 99.4%, 98.2% (the packer's two-beat arms, unreachable at four lanes)
   * - mutants
     - 85% of 30, 70% of 20 control
     - 96.7% (29 of 30), 90% (18 of 20)
   * - cells
     - about 50,000 (estimate)
     - 27,653 placed (2,777 hold buffers, 1,964 outside port paths), 21,640
       synthesized
   * - power at TT on the workload
     -
     - 102.9 mW (estimate): SRAMs 93.1, logic 9.80 (clock 3.02, sequential
       4.97, combinational 1.82)
   * - equivalence, routed netlist against the RTL
     - proved
     - proved against the release 5.0 RTL, the SRAMs compared at their pins

Release 5.0 counts each of its sixteen halves at 5.82 mW, its abstract's
power and the specification's 3 mW, so its SRAMs draw twice release 4.0's
46.6 mW in the estimate (run r35).

Goals
~~~~~

The release 5.0 limits and goals are those of the locked
``signoff/fxe_m32.limits.toml``.

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - release 4.0 (run r32)
     - release 5.0 (run r35)
   * - logic power at TT on the workload
     - at most 10.5 mW
     - 9.72 mW
     - 9.80 mW (trial 9.81 mW, run r34)
   * - standard-cell area, spares included
     - at most 4,900 um2
     - 4,726.5 um2
     - 4,697.0 um2
   * - die area
     - at most 19,600 um2
     - 19,596.4 um2
     - 19,596.4 um2
   * - outline and pins
     - those of release 4.0
     -
     - held by the frozen check (``pins``, ``pin_order``, ``outline``)

Open points
~~~~~~~~~~~

* On the recovered database three banks lead their read registers' mean
  arrival by more than 100 ps at SS (110.0, 102.0 and 100.8 ps), and five
  lead their earliest launching register by less than the 45 ps aim at FF
  (32.5 to 44.2 ps), against two and four in release 4.0
  (``scripts/report_bank_clock.tcl``, run r35). The clock stage's own
  estimates had every bank within 100 ps.
* Fifteen cells moved more than 10 um in the first legalization, at most
  25.4 um (release 4.0: four, at most 16.0 um), most of them inverters and
  buffers that global placement set over a half.
* The hold buffers outside the port paths moved by a few hundred between
  layouts that differed in small ways, so the 136 under the target is not a
  wide margin (run r34). Four stand at SRAM inputs.
* The open points of release 4.0's function stay: the credit test's bit 6
  survives, the packer's two-beat path is never exercised and the case
  generator's lane checks count five lanes (verification notes, Release
  5.0: half-width SRAMs).

Releases 2.1 to 5.1
-------------------

Releases 2.1, 3.1, 4.1 and 5.1 are the five-lane part at 1.0 GHz, its
1.2 GHz grade, the four-lane part and the four-lane part on half-width
SRAMs, each laid out anew from synthesis on in the outline and pins of the
release it replaces (2.0, 3.0, 4.0 and 5.0). They mend two faults of those
releases.

What they closed
~~~~~~~~~~~~~~~~

* A start of frame accepted in mid-frame while ``result_tready`` held a
  beat of the old frame started the new frame only once the beat had gone,
  so an update copied meanwhile ran with it and the reader stalled for the
  whole stall. ``eco/restart_rtl.patch``, applied last to each part's
  sources, starts the frame at the fourth core edge after its start-of-frame
  beat and holds the credits at zero until the held beat and its credit
  pulse have passed (interface specification, Updates and frames). The
  testbench's new run 7b fails on releases 2.0 to 5.0 and passes on 2.1 to
  5.1, and the other eleven runs are unchanged (verification notes,
  Releases 2.1 to 5.1).
* ``scan_en`` was held by case analysis in both sign-off modes and cut in
  the layout, so no path from the port was timed. Both modes now time it at
  its port budget to every SE pin and clock gate test enable, and into
  chain 8 it is bounded to one ring period. The layout holds it at 0 during
  global placement only, the clock gates' test enables get a tree of their
  own, and the four-lane parts build the scan enable tree of ``BUFx6f``
  (timing constraints, Port budgets; run r37). The views carry its arcs on
  ``clk_core``.
* Each level gives **SIGNOFF PASS** (run r38), its ``[frozen]`` table
  holding the pins and outline of release 1.2 (2.1, 3.1), the pin order of
  release 1.2 (4.1) or the outline and pins of release 4.1 (5.1). The pins
  and die of release 4.1 equal release 4.0's in its ``final.def``, apart
  from the names of three internal nets on scan outputs.

Results
~~~~~~~

From the four sign-offs of run r38 on the layouts of ``ae2115d``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 2.1
     - 3.1 (1.2 GHz)
     - 4.1
     - 5.1
   * - setup at SS
     - 1.0 ns (3.1: 0.833)
     - +30.3 ps
     - +7.1 ps
     - +27.0 ps
     - +45.3 ps
   * - hold at FF
     - >= 0
     - +3.1 ps
     - +6.9 ps
     - +5.4 ps
     - +6.0 ps
   * - port register skew
     - 50 ps
     - 33.3 ps
     - 29.4 ps
     - 26.9 ps
     - 22.0 ps
   * - clock slew at TT
     - 60 ps
     - 33.3 ps
     - 32.7 ps
     - 34.0 ps
     - 31.7 ps
   * - sustained and peak pixels a cycle
     - 1.0, 1.33
     - 1.257, 1.667
     - 1.257, 1.667
     - 1.105, 1.333
     - 1.105, 1.333
   * - utilization
     - 56% at RTL freeze
     - 54.0%
     - 55.1%
     - 56.7%
     - 57.3%
   * - IR drop (estimate)
     - 2% a rail
     - 0.98%
     - 1.07%
     - 0.98%
     - 0.96%
   * - SLVT share
     - 35%
     - 7.6%
     - 9.9%
     - 7.7%
     - 5.0%
   * - slice groups
     - in rows and bit order
     - 95
     - 95
     - 76
     - 92
   * - coverage, lines and branches
     - 90%
     - 99.4, 99.3%
     - 99.4, 99.3%
     - 99.4, 98.2%
     - 99.4, 98.2%
   * - mutants, all and control
     - 85%, 70%
     - 100, 90%
     - 100, 85%
     - 96.7, 90%
     - 96.7, 90%
   * - placed cells
     -
     - 35,330
     - 36,318
     - 27,855
     - 28,135
   * - logic power at TT (goal)
     - release goal
     - 12.51 mW (14.0)
     - 15.75 mW (16.8)
     - 9.52 mW (11.5)
     - 10.04 mW (10.5)
   * - cell area (goal)
     - release goal
     - 5,956.8 um2 (6,000)
     - 6,234.2 um2 (6,300)
     - 4,731.3 um2 (4,800)
     - 4,809.1 um2 (4,900)
   * - hold buffers outside port paths (target)
     - release target
     - 1,539 (1,900)
     - 2,485 (2,700)
     - 1,828 (2,100)
     - 1,841 (2,100)
   * - block power at TT (estimate)
     -
     - 70.7 mW
     - 79.3 mW
     - 56.1 mW
     - 103.2 mW

Open points
~~~~~~~~~~~

* Release 3.1 meets setup with 7.1 ps, on a clock gate's test enable from
  ``scan_en``: at 833 ps the gate's own clock arrives about 200 ps before
  the registers' mean, from which the 416.5 ps outside the block count.
* No release run from a clean clone was made, so the release bars,
  with the planted model faults, did not run on releases 2.1 to 5.1. The
  views of releases 3.1, 4.1 and 5.1 pass the model check with
  ``scan_en``'s arcs (within 4.42 ps), but have no manifest, because a
  rebuild wrote GDS files of other bytes after the sign-off (run r38).
* The early checks of the four levels list ``scan_en``'s bound into
  chain 8 as pending, since the synthesized netlist has no scan register
  for it to match (``signoff/pending``).
* The bank clock leads, the legalizer moves and the function gaps of
  releases 2.0 to 5.0 were not measured again and are taken to stand.
