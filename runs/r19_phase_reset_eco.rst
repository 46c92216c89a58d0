r19: the phase reset ECO on the routed release 1.1 database
===========================================================

The first passes of the release 1.2 ECO, on commits ``1e55585`` to
``306d9fb``, with the databases of releases 1.0 and 1.1 rebuilt by make from
their frozen sources in an empty build folder. One sign-off run of the new
level, ``build/signoff/eco2_layout``, judged the layout on every group but
the function group, since the testbench of release 1.2 was not in yet.

Rebuild of releases 1.0 and 1.1
-------------------------------

The first ``make eco-gds -j4`` in an empty folder stopped before the ECO of
release 1.1: ``build/pnr/slice_sites.tsv``, which the slice stage writes, had
no rule, so a parallel make reached the ECO's first stage before that stage
had run. The file is now a target of the slice stage (``1e55585``). The
rebuild then took 2 min 15 s on eight layout threads and gave the
``final.def`` digests of runs r15 (``70618fd476a5c8b0...``) and r17
(``2035dd39ef136594...``), and the spare list that the stage wrote equals
``eco/spare_cells.tsv``.

Netlist comparison
------------------

The twice-patched copy synthesized to 32,089 cells. Paired by RTL name with
the routed release 1.1 netlist (``reports/compare.rpt``)::

    registers paired by RTL name 8839 (routed 8839, spare flops aside)
    registers added 0
    registers lost 0
    registers changed 4
      u_dispatcher.phase_q[7]
        new D = old D (_26735_) and not R
        R carried by 2 nets: _19335_ net916
        not R carried by 3 nets: _11403_ net917 net918
      u_ring.pending_q[7]
        ...
      u_ring.segment_q[7]
        new D = old D (_26245_) and not R
        R carried by 2 nets: _08715_ net82
        not R carried by 1 nets: _24479_

The first try set the 21 spare flops of release 1.1 against the RTL's
registers and stopped with them as lost registers. Spares are now set
aside by name.

Spares and tapped nets
----------------------

``reports/spare_plan.rpt``::

    u_dispatcher.phase_q[7]    ao22      cluster 16  spare_16_ao22 (27.5 um)
                               old D _26735_ (top M3), tap net917 (top M4)
    u_ring.pending_q[7]        inv_nor2  cluster 16  spare_16_inv (26.4 um), spare_16_nor2 (26.2 um)
                               old D _21938_ (top M3), tap _19335_ (top M3)
    u_ring.segment_q[7]        ao22      cluster 15  spare_15_ao22 (4.4 um)
                               old D _26245_ (top M3), tap _24479_ (top M5)
    u_ring.shadow_q[7]         inv_nor2  cluster 15  spare_15_inv (8.2 um), spare_15_nor2 (7.8 um)
                               old D _24505_ (top M3), tap net82 (top M4)

Nearest first over all four registers puts the ring registers on cluster 15
and the core registers on cluster 16, 26 to 28 um away. The core registers
have 446 and 580 ps of setup slack, so the longer wires cost nothing that
matters. ``net916`` and ``net918`` reach M7 and were not candidates. The
first patch stage stopped at ``spare_16_ao22``, whose pins the database
would not disconnect, because the spares are dont_touch. The stage now takes
the mark off for the move and puts it back.

Route of the rewired nets
-------------------------

The 16 rewired nets (six old D and tap nets, two tie nets, six new nets)
have no wires after the patch stage. Three routes were tried:

================================================ ========== ================================
router setting                                   violations result
================================================ ========== ================================
top routing layer M5                             2,648      3,414 nets with wire above M5
                                                            routed anew, stage stopped
design's top layer, global routes on M2 to M5    0          ``_19335_`` to M7, ``_21938_``
                                                            and ``_26735_`` to M6, stage
                                                            stopped on its layer check
design's top layer, rewired nets held to M2 to   0          16 nets wired, highest metal M5
M5 by the router's net layer setting
================================================ ========== ================================

The router routes again every net with wire above its top layer, so that
setting cannot serve a metal-only change. With the design's top layer it kept
to the guides' layers for the short nets of cluster 15, but took the three
20 um north-south runs to cluster 16 up to M6 and M7. Held to M2 to M5, the
same nets routed clean in 1.4 s. A comparison of the NETS sections of the
two DEFs, made once for this record and not kept, found exactly those 16
nets changed, and sign-off counts 16 nets rerouted.

Timing at the four registers
----------------------------

Worst slack over both modes and the SS and FF corners, with wires extracted
by the flow (``reports/p1_patch.rpt``, ``reports/eco2_changes.rpt``):

=========================== ============= ============= =========== ===========
register                    setup before  setup after   hold before hold after
=========================== ============= ============= =========== ===========
``u_dispatcher.phase_q[7]`` 446.3 ps      368.5 ps      32.4 ps     65.8 ps
``u_ring.pending_q[7]``     580.5 ps      455.9 ps      26.9 ps     51.8 ps
``u_ring.segment_q[7]``     19,140.4 ps   19,090.1 ps   37.6 ps     52.9 ps
``u_ring.shadow_q[7]``      19,202.6 ps   19,141.4 ps   38.1 ps     56.1 ps
=========================== ============= ============= =========== ===========

The gates and wires in front of each D input take 50 to 125 ps of setup and
add as much hold margin.

Sign-off without the function group
-----------------------------------

``signoff run signoff/fxe_eco2.toml --only ...`` (every group but design,
bench, coverage, mutants and gatesim) on commit ``bd66529``, 19 min 38 s::

    PASS  frozen       13 of 13 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 394 s
    ERROR power        0 of 1 items passed, 432 s
            error run: the workload test=workload,case=workload fails on the final netlist: BENCH FAIL,
            after: ERROR at 1507.292 ns, core cycle 1507: ring_out_data bit 7 is 0, previous segment bit is 1
    PASS  slack        36 of 36 items passed, 478 s
    PASS  rtl          7 of 7 items passed, 549 s
    PASS  routing      5 of 5 items passed, 784 s
    SIGNOFF FAIL fxe_eco2 (not signed off): 22 passed; failed: power, ir, goals; not applicable: antenna

Setup and hold are those of run r17 to the ps (+29.7 and +7.2 ps), since no
path of release 1.1 that limits them changed. Cells added, removed, moved
and resized are 0, and 16 nets were rerouted. Power and IR failed because the
workload ran the testbench of release 1.1, which expects bit 7 of the
segment shifted out after the ring reset to be the old default. That is the
change working, and the testbench patch of release 1.2 expects the new
default. The goals failed only for want of the throughput figures, which
that partial run did not measure.

Project checks
--------------

* The floorplan check on a copy of the final DEF without wires failed on
  utilization (90.29%), since release 1.2 keeps the fill of release 1.1. The
  placement view now leaves out the fill as well, and the check passes at
  55.36% with all nine chains and 8,860 scan registers.
* The equivalence of the routed netlist with the twice-patched RTL, with the
  synthesis stages of release 1.2 as pairing hints, ended undecided after
  530 s (exit 2, which fails). Those stages name the four registers
  ``$_SDFFE_PP0P_``, and the layout keeps their release 1.1 names. Without
  hints the proof passed in 39 s (exit 0). The same job on release 1.1, with
  its own hints, passed in 15 s. The release 1.2 job now runs without hints
  (``tools/README.rst``, Equivalence).
