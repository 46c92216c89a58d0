r20: three levels signed off, the release 1.2 figures recorded
==============================================================

The whole sign-off of the three levels and the project's checks on commit
``16241c5``, in the working tree whose ``build/`` held the stages of run
r19, with ``SIGNOFF_ECO2_FLAGS=--record``. The steps of ``make signoff``
were run one after another by hand, in its order, because the GDS of
release 1.0 was first missing (the ``gds`` prerequisite was left out of the
first attempt, whose ``drc`` and ``lvs`` checks then failed for want of
``build/pnr/final.gds``; that run was stopped and is not counted). The
release 1.0 layout has the ``final.def`` digest of run r15
(``70618fd476a5c8b0...``), that of release 1.1 the digest of run r17
(``2035dd39ef136594...``), and the release 1.2 layout is
``build/eco2/pnr/final.def`` sha256 ``9c84f7f3941af704...``::

    SIGNOFF PASS fxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          20 min 1 s
    SIGNOFF PASS fxe_eco1: 31 passed; not applicable: antenna, levels, faults                       20 min 23 s
    SIGNOFF PASS fxe_eco2: 30 passed; not applicable: antenna, levels, faults, record               22 min 43 s

The record checks of ``fxe`` and ``fxe_eco1`` passed against
``runs/signoff.csv`` (18 of 18 items each), and ``--record`` wrote the 16
figures of ``fxe_eco2``. Each level then passed the project's checks: the
scan shift through all nine chains, the layout targets, the slice report
(95 groups), the four-state check and the equivalence of its routed netlist
with its RTL, and the floorplan checks of the two ECO layouts. For release
1.2 the checks also ran the whole reset-value frame on the RTL
(``make eco2-default-frame``, 27.9 s of simulation, pass).

What the ECO changed
--------------------

The ``frozen`` check of ``fxe_eco2`` found 0 changes in each of its 13
items (base layers, pins, pin order, outline, clock tree, and V5, M6, V6, M7,
V7, M8, V8 and M9), and its goals passed::

    cells_moved    0 (at most 0)      cells_added    0 (at most 0)
    cells_resized  0 (at most 0)      cells_removed  0 (at most 0)
    nets_rerouted  16 (at most 100)

Spares used, by kind, register and cluster (``eco/eco2_spare_cells.tsv``):

=========================== ===================== ======= ===================
register                    spares                cluster tap net (top metal)
=========================== ===================== ======= ===================
``u_ring.segment_q[7]``     AO22                  15      ``_24479_`` (M5)
``u_ring.shadow_q[7]``      INV, NOR2             15      ``net82`` (M4)
``u_ring.pending_q[7]``     INV, NOR2             16      ``_19335_`` (M3)
``u_dispatcher.phase_q[7]`` AO22                  16      ``net917`` (M4)
=========================== ===================== ======= ===================

That is two AO22, two INV and two NOR2 of the 126 spare gates. The old D nets
``_26245_``, ``_24505_``, ``_21938_`` and ``_26735_`` (all on M3 and below)
and the low ties ``spare_15_low`` (M4) and ``spare_16_low`` (M3) were
rewired too, and six nets are new: 16 nets rerouted, all now on M1 to M5.

Setup and hold at the four registers, from the flow's extraction (run r19,
``reports/p1_patch.rpt`` and ``reports/eco2_changes.rpt``), worst over both
modes at SS and FF:

=========================== ===================== =================
register                    setup before, after   hold before, after
=========================== ===================== =================
``u_dispatcher.phase_q[7]`` +446.3, +368.5 ps     +32.4, +65.8 ps
``u_ring.pending_q[7]``     +580.5, +455.9 ps     +26.9, +51.8 ps
``u_ring.segment_q[7]``     +19,140, +19,090 ps   +37.6, +52.9 ps
``u_ring.shadow_q[7]``      +19,203, +19,141 ps   +38.1, +56.1 ps
=========================== ===================== =================

In the sign-off timing the path from ``shadow_q[7]`` to ``pending_q[7]``, the
ring-to-core crossing with its 1 ns maximum delay, became the worst setup
path of the shift mode at SS (+804.6 ps, ``timing/shift/SS/setup.rpt``); in
run r17 the worst was the same crossing at bit 35 (+847.4 ps).

Sign-off figures
----------------

====================================== ============== ==============
figure                                 r17 (1.1)      r20 (1.2)
====================================== ============== ==============
setup, func, SS / TT / FF              +29.7 / +231.1 +29.7 / +231.0
                                       / +295.0 ps    / +294.1 ps
setup, shift, SS / TT / FF             +847.4 /       +804.6 /
                                       +895.4 /       +866.5 /
                                       +920.8 ps      +901.8 ps
hold, func, SS / TT / FF               +18.9 / +14.2  +18.9 / +14.2
                                       / +7.2 ps      / +7.2 ps
hold, shift, SS / TT / FF              +18.9 / +14.2  +18.9 / +14.2
                                       / +7.2 ps      / +7.2 ps
clock skew / slew at TT / latency      50.0 / 37.2 /  50.0 / 37.2 /
                                       283.8 ps       283.8 ps
port registers against the mean clock  14.6 ps        14.6 ps
cells placed (sign-off count)          39,118         39,118
standard-cell area                     6,286 um2      6,286 um2
wire length                            316,063 um     316,268 um
power at TT (estimate)                 74.66 mW       74.66 mW
of it clock, sequential, combinational 4.41, 9.00,    4.41, 9.00,
                                       3.03 mW        3.03 mW
static IR drop, VDD / VSS (estimate)   0.85% / 0.98%  0.85% / 0.98%
coverage, lines / branches             99.4 / 99.3%   99.4 / 99.3%
mutants, all / control                 30 / 18 of 20  30 / 18 of 20
====================================== ============== ==============

The r17 column is taken from the ``fxe_eco1`` run of this record, which
repeats run r17's recorded figures. The func-mode worst paths of every corner
are those of release 1.1. The wire grew by 205 um, the three 20 um
north-south runs to cluster 16 and the shorter ones to cluster 15. The two
control mutants that survive are those of release 1.1 (``doc/verification.rst``,
Mutants).

Not run here
------------

The hand-off views and their model check, and the release bars, are left to
the release run r21.
