r25: release 2.0 closure and recovery
=====================================

The release 2.0 layout in ``build/lp/pnr`` is the gated RTL
(``build/lp/synth/fxe.v``, 28,931 cells, synthesized at high effort) laid
out by ``make lp-gds`` with the placement, clock tree and hold target of run
r24, plus the two changes below that came out of closure. The run was made
in the working tree on top of commit ``1dbd0aa``, takes about three minutes
on four threads, and gives the same database byte for byte when repeated.
The flow as committed in ``d8d24c2`` rebuilt nothing of it
(``final.def`` sha256 ``29b4ed3ecd56e3f0...``).
The sign-off groups ``slack``, ``electrical``, ``clocks``, ``placement``,
``power``, ``frozen``, ``rebuilt``, ``routing``, ``ir``, ``drc``, ``lvs``,
``grid``, ``macros``, ``parasitics``, ``corners``, ``sdc``, ``constrained``
and ``exceptions`` ran on it in five runs with ``--only``, and every one of
them passed. The whole sign-off did not run.

Sign-off figures
----------------

=================================== ================ ================
figure                              release 1.2      release 2.0
=================================== ================ ================
logic power at TT, workload         16.44 mW         12.48 mW
of which clock network              4.41 mW          3.48 mW
of which registers                  9.00 mW          6.18 mW
of which combinational              3.03 mW          2.82 mW
block power (estimate)              74.66 mW         70.70 mW
standard-cell area, spares in       6,285.9 um2      5,965.1 um2
utilization (cells, taps, macros)   55.26%           54.03%
setup at SS, func                   +29.7 ps         +27.4 ps
hold at FF                          +7.2 ps          +6.1 ps
clock slew at TT (limit 60 ps)      33.7 ps          34.5 ps
port register skew (limit 50 ps)    14.6 ps          18.7 ps
SLVT share                          6.5%             4.3%
=================================== ================ ================

::

    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        36 of 36 items passed, 212 s
    PASS  clocks       16 of 16 items passed, 371 s
    figures: die_area_um2=25580 core_area_um2=24203 cell_area_um2=5965.1 period_ns=1 setup_slack_ns=0.027362 hold_slack_ns=0.006056
    figures: power_mw=70.696

Both release 2.0 goals are met: logic power 12.48 mW (at most 14.0) and
5,965.1 um2 of cells (at most 6,000). The ``frozen`` group found the pins,
pin order and outline of release 1.2, static IR drop is 0.98% at most, and
the DRC deck passed on the 54 windows that it drew, with the markers of the
14 rules that stock blocks also break left unjudged, as for release 1.2.
Power and the block figure rest on the abstract SRAM view and are estimates.
The release 1.2 column is the sign-off of run r20 and the analysis of run
r23.

Layout figures
--------------

============================================= ============== ==============
figure (flow)                                 release 1.0    release 2.0
============================================= ============== ==============
cells moved over 10 um by the legalizer       138            12
largest move after global placement           44.5 um        55.7 um
``clk_core`` buffers built by the tree        740            826
hold buffers, clock + route + routed round    1,724 + 833    1,564 + 591
                                              + 408          + 365
hold buffers added by recovery                none           22
gcell edges over the cut capacity             22             49
wire length after routing                     315,019 um     313,064 um
router violations                             0              0
============================================= ============== ==============

Every gcell edge that the global route left over the capacity of the channel
cut still had free tracks.

The hold buffers by cause (``scripts/report_hold_buffers.tcl`` on
``final.odb``):

========================================== ======== ========
cause                                      1.2      2.0
========================================== ======== ========
port paths                                 726      888
scan links                                 810      567
SRAM read registers                        115      0
SRAM inputs                                0        9
stage to stage across clock branches       1,269    894
other                                      72       184
all                                        2,992    2,542
outside port paths                         2,266    1,654
========================================== ======== ========

The target of run r24 (at most 1,900 outside the port paths, none at the read
registers) is met, with 1,654 and none. On extracted wires
(``scripts/report_bank_clock.tcl`` and the clock stage's own lead figures on
``9_recover``), lane 2 bank 0 leads its earliest read register by 99.6 ps at
SS and lane 0 bank 0 by 87.6 ps, the two banks that stood over the limit in
release 1.0. Lane 1 bank 0 ends at 103.9 ps, over the limit by 3.9 ps,
although the trim left it at 96.5 ps on placement estimates, and it has no
hold buffers at its read registers. Four banks lead their launching registers
at FF by 38.3 to 43.5 ps, under the 45 ps of the clocking notes, and the bank
report counts 69 hold buffers at bank inputs.

The sign-off's power by instance, split by ``scripts/power_breakdown.py``
(``build/lp/pnr/reports/power``), gives the clock tree by branch:

============================================== ======= =======
branch                                         buffers mW
============================================== ======= =======
free-running ``clk_core``                      141     1.268
lane read registers (``u_gate_rd``)            63      0.360
lane ``i2`` stage                              62      0.311
lane ``i3`` stage                              32      0.257
lane ``a`` stage                               36      0.198
other stages of the lanes (seven gates each)   161     0.632
packer beat-buffer entries (14 gates)          139     0.030
packer head, loader and dispatcher copies      192     0.069
free-running ``clk_ring``                      9       0.004
============================================== ======= =======

The other lane stages are ``p1``, ``p2``, ``w``, ``i1``, ``r``, ``wr0`` and
``wr1``. Every gate stands at the root of its subtree, two to five buffers
below the clock pin, so the 139 buffers behind the beat-buffer gates draw
0.030 mW.

Changes made in closure
-----------------------

* Routing hold margin. The routing stage of release 1.0 repairs hold on
  global routes to 8 ps, and the routed round on extracted wires then keeps
  5 ps, with 25 ps of hold uncertainty on the port registers. Release 2.0
  repairs to 5 ps on global routes too (``flow/lp/route.tcl`` with the
  release 2.0 settings). With the placement and tree unchanged, the routed
  database went from 2,747 to 2,542 hold buffers (1,862 to 1,654 outside the
  port paths) and from 6,001.0 to 5,983.3 um2 before recovery. The first of
  the two had 6,001.8 um2 of cells after recovery in sign-off's count, over
  the goal. Sign-off reads +6.1 ps of hold at FF on the final database.
* Recovery. After the routed hold round the recovery stage runs the
  router's power recovery on all paths with slack, keeping a setup margin at
  SS, then repairs hold at FF to 5 ps with the port uncertainty, legalizes with
  every unchanged cell locked, and reroutes the nets of each cell that changed
  footprint. On the same routed database the setup margin decided how much
  the repair kept:

  ============ ================================================ ============
  margin       result                                           area
  ============ ================================================ ============
  10 ps        taken back whole, it left paths under the margin 5,983.3 um2
  15 ps        142 cells resized                                5,978.7 um2
  20 ps        1,012 resized, 521 SLVT cells made LVT           5,958.4 um2
  ============ ================================================ ============

  The stage keeps 20 ps. It ends at +19.4 ps of setup at SS and +6.7 ps of
  hold at FF in the flow, adds 22 hold buffers and reroutes 1,906 nets with
  no router violation. Sign-off reads the recovered database at +27.4 ps.

Tried and not kept
------------------

* A clock tree aimed at 65 ps of slew at SS with up to 32 pins a leaf
  (``trial_l``, which also had the scan enable tree of the next item), to
  size the tree for the 60 ps limit and no more. It took 770 buffers instead
  of 826 and 30.5 um2 less standard-cell area after a recovery at 15 ps, but
  the builder's skew went from 25.3 to 30.6 ps, the routed database had 2,231
  hold buffers outside the port paths, and five banks ended outside the lead
  limits. The tree keeps the 50 ps aim of release 1.0, which reaches 34.5 ps
  at TT.
* A scan enable tree of 48 loads a buffer instead of 24 (``trial_m``, 264
  buffers instead of 546). The placement and tree that followed differed
  enough to need 3,262 hold buffers (2,330 outside the port paths), with
  four banks outside the lead limits.
* Synthesis with the area goal at high effort, which synthesis estimated at
  9.1 um2 more than the balanced build.

Checks
------

* ``make lp-check``: the floorplan check passes on ``5_place.def``
  (utilization 52.52% before routing, frozen outline, macro sites, fences,
  pins, routing layers, nine scan chains, scan enable fanout 18).
* ``make lp-slice-report``: every scripted register of the 95 groups within
  two rows of its site and in bit order, the W group with its five
  ``w_edge_q`` registers included.
* ``make lp-equiv``: the routed netlist is equivalent to the release 2.0 RTL
  with ``scan_en`` held at 0.
* ``make lp-spare-list`` copied the 168-cell list of the placement stage to
  ``flow/lp/spare_cells.tsv``, and the ``rebuilt`` group passes.

Not run and open
----------------

* The whole sign-off of ``fxe_lp`` did not run: the function groups (bench,
  coverage, mutants, gate simulation), equivalence and the RTL check as
  sign-off runs them, crossings, structure, size, levels, faults, goals and
  record. The goals group was not run, so the two goals above are read from
  the ``power`` and ``placement`` figures. The project's own scan shift and
  four-state checks on this layout did not run either.
* Lane 1 bank 0 leads its read registers by 103.9 ps on extracted wires, and
  four banks fall 1.5 to 6.7 ps short of the 45 ps write lead at FF. The lead
  and its trim are judged on placement estimates, where every bank was within
  both bounds but lane 3 bank 1 (40.3 ps at FF).
* The port paths take 888 hold buffers against 726 in release 1.2. Their
  count follows the skew of the port registers to the reference pin, which
  this release did not change.
