r13: closure run from a clean checkout
======================================

A clean clone of commit ``f53ec13``, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` on ten jobs and eight
layout threads. It rebuilt synthesis, every layout stage and the GDS, ran
the whole sign-off with the locked limits (the ``die_area_um2`` goal
included), the project's checks and the equivalence of the routed netlist,
and took 11 minutes 22 seconds. The layout is the one of run r12, to the
figure.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    slack setup/func/SS    0.029496 ns, g_lane[4].u_lane.i3_pos_y_q[1]$_DFF_P_/QN to g_lane[4].u_lane.p1_vec_x_q[10]$_DFF_P_/D
    slack hold/func/FF     0.007163 ns, g_lane[1].u_lane.wr1_addr_q[0]$_DFF_P_/QN to g_lane[1].u_lane.wr1_addr_q[1]$_DFF_P_/SI
    slack hold/func/SS     0.018933 ns, g_lane[2].u_lane.u_bank0.u_ram/rd_out[13] to g_lane[2].u_lane.rd0_q[13]$_DFF_P_/D
    clocks port_skew/func/SS/clk_core  0.014631 ns (at most 0.05)
    clocks slew/func/TT    33.708 ps (at most 60)
    ir drop/VDD            0.845 % (at most 2)
    ir drop/VSS            0.98 % (at most 2)
    coverage lines         99.381 %, branches 99.317 %
    mutants                100 % of 30, control 85 % (17 of 20)

The goals passed with a die of 25,580 um2 (at most 25,581), sustained
throughput 1.2567 and peak 1.6667 pixels per cycle. The control mutants
rose from 80% to 85% with run 3b, which now catches the credit-test mutant.
The three survivors are answered in the verification plan.

Project checks and equivalence
------------------------------

::

    SCAN PASS: 9 chains
    PASS utilization      55.26% (cells 6263, taps 89, macros 7022 um2 over a core of 24203 um2), target 56.0% within 1.0 point
    PASS aspect_ratio     1.344 (core 180.36 x 134.19 um), allowed 1.0 to 1.5
    PASS slvt_share       6.5% (2537 of 38904 cells, taps and fill aside), at most 35%
    PASS routing_layers   41837 routed signal nets, 0 wire and via shapes and 0 pin shapes above M7
    PASS sram_count       10 fakeram_256x64 for 5 lanes, 0 other macros
    PASS slice_placement  95 groups, every scripted register within its rows and in bit order
    Verdict: EQUIVALENT (exit 0) ... with registers free ... scan_en=0

The four-state check passed, and the routed netlist proved equal to the RTL
with ``golden_x: free``.

Layout figures
--------------

=================================== ==================
figure                              r13
=================================== ==================
cells, taps and fill aside          38,914
standard-cell area                  6,263 um2
utilization (cells, taps, macros)   55.26%
hold buffers (clock, route, ECO)    1,724 + 833 + 408
wire length                         315,019 um
router and deck violations          0, 0
largest legalizer move, placement   44.5 um (mean 0.36 um)
power at TT, workload (estimate)    74.6 mW
=================================== ==================

The recorded figures in ``runs/signoff.csv`` were renewed from this run,
and ``make views`` and ``make picture`` then ran on the same database (the
integration notes give the views' figures).

A second whole run, ``make signoff`` without ``--record`` in the working
checkout of commit ``2c8a426`` (the same sources, with the renewed figures),
rebuilt every stage and compared its figures with the recorded ones. It took
11 minutes 54 seconds::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the project checks and the routed equivalence passed again.

Not run
-------

* Power and IR drop rest on the abstract SRAM and are estimates.
* The views were not compared with flat timing at a top.
