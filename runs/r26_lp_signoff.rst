r26: release 2.0, the whole sign-off of fxe_lp
==============================================

The release 2.0 layout of run r25 (``build/lp/pnr``, ``final.def`` sha256
``29b4ed3ecd56e3f0...``, built by ``make lp-gds`` from commit ``d8d24c2``,
which rebuilt nothing) was judged by the whole sign-off of level ``fxe_lp``
with ``--record`` on four jobs, beside a clean-checkout run of the other
three levels. The project's checks, the views and their model check ran on
the same layout.

::

    PASS  frozen       3 of 3 items passed, 139 s
    PASS  slack        36 of 36 items passed, 752 s
    PASS  equiv        6 of 6 items passed, 887 s
    PASS  power        4 of 4 items passed, 1098 s
    PASS  coverage     3 of 3 items passed, 1189 s
    PASS  gatesim      24 of 24 items passed, 1386 s
    PASS  drc          3 of 3 items passed, 1494 s
    PASS  mutants      2 of 2 items passed, 1546 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS fxe_lp: 30 passed; not applicable: antenna, levels, faults, record

``record`` had nothing to compare, since this run wrote the level's rows of
``runs/signoff.csv``, and the planted faults run only with the release bars.
The two mutant survivors are those of release 1.2 (the ``pixel_q`` core
reset and ``ins_eye_q``), in logic that release 2.0 does not change.

Figures
-------

Release 1.2 is run r20, with its power and area split by run r23. Release
2.0's power and area are split by ``scripts/power_breakdown.py`` on this run's
folder (``build/reports/lp_analysis``).

=========================================== ============== ==============
figure                                      release 1.2    release 2.0
=========================================== ============== ==============
logic power, TT, workload (goal 14.0 mW)    16.44 mW       12.48 mW
clock network                               4.41 mW        3.48 mW
sequential                                  9.00 mW        6.18 mW
combinational                               3.03 mW        2.82 mW
block power (estimate, abstract SRAM)       74.66 mW       70.70 mW
cell area, spares in (goal 6,000 um2)       6,285.9 um2    5,965.1 um2
utilization of the release 1.2 core         55.4%          54.0%
placed cells                                39,128         35,656
synthesized cells                           32,089         28,921
clock gates                                 77             96
SLVT share                                  6.5%           4.3%
setup, func, SS / TT / FF                   +29.7 / +231.0 +27.4 / +192.9
                                            / +294.1 ps    / +267.8 ps
setup, shift, SS / TT / FF                  +804.6 /       +846.7 /
                                            +866.5 /       +894.7 /
                                            +901.8 ps      +920.2 ps
hold, SS / TT / FF (both modes)             +18.9 / +14.2  +24.6 / +13.0
                                            / +7.2 ps      / +6.1 ps
clock slew at TT (limit 60 ps)              37.2 ps        34.5 ps
clock latency at SS                         284 ps         285 ps
port registers against the mean (50 ps)     14.6 ps        18.7 ps
static IR drop (estimate)                   0.98%          0.98%
sustained / peak pixels per cycle           1.257 / 1.667  1.257 / 1.667
coverage, lines / branches                  99.4 / 99.3%   99.4 / 99.3%
mutants, all / control                      100 / 90%      100 / 90%
=========================================== ============== ==============

Power by class
--------------

============================ ======== ========
class (mW)                   1.2      2.0
============================ ======== ========
clock tree buffers           4.064    3.127
SRAM clock cells             0.206    0.203
clock gates                  0.138    0.147
registers                    8.972    6.156
hold buffers                 0.249    0.146
repair buffers               0.474    0.362
enable muxes                 0.034    0.019
arithmetic                   0.589    0.587
other combinational          1.664    1.682
spares, ports, scan enable   0.050    0.049
logic                        16.441   12.478
============================ ======== ========

The registers' clock-pin part fell from 7.36 to 4.51 mW (the fit of run
r23, 1.19 uW a flop clocked every cycle).

Power by register group
-----------------------

=============================================== ====== ============ ============
group                                           flops  1.2 mW       2.0 mW
                                                       (tree mW)    (tree mW)
=============================================== ====== ============ ============
``u_packer`` beat buffer (``body_q``)           1,834  2.200        0.126
                                                       (1.000)      (0.028)
``u_dispatcher.g_constants`` copies             600    0.753        below 0.01
                                                       (0.409)      (below 0.01)
``u_packer.g_regroup.held_q``                   96     0.122        0.122
lane read registers (ten groups of 64)          640    0.74 to 0.76 0.74 to 0.77
``u_packer.head_data_q``                        128    0.064        0.061
``u_ring.pending_q``                            47     0.060        0.059
=============================================== ====== ============ ============

The beat-buffer entries are now clocked in 2.2% of cycles each, the
constant copies in about 0.6%. The other groups are as in release 1.2.

Hold buffers by cause and cell area by class
--------------------------------------------

==================================== ======= =======
hold buffers (``make lp-checks``)    1.2     2.0
==================================== ======= =======
port paths                           726     888
scan links                           810     567
SRAM read registers                  115     0
SRAM inputs                          0       9
stage to stage across clock branches 1,269   894
other                                72      184
all                                  2,992   2,542
outside port paths (target 1,900)    2,266   1,654
==================================== ======= =======

========================== ======= =======
cell area (um2)            1.2     2.0
========================== ======= =======
registers                  3,222.0 3,222.0
enable muxes and inverters 530.5   94.3
arithmetic                 573.2   591.3
hold buffers               240.5   197.2
repair buffers             158.3   97.2
clock tree and SRAM clock  119.9   142.9
clock gates                20.2    25.2
scan enable tree           40.7    40.0
port buffers               29.8    29.8
spare cells                18.4    19.3
other combinational        1,332.3 1,506.0
all                        6,285.9 5,965.1
========================== ======= =======

Most of the area came from the enable muxes and their feedback inverters
that the gates made needless (436 um2), the repair buffers (61 um2) and the
hold buffers (43 um2). Other combinational cells grew by 174 um2, part of it
the logic that absorbed the muxes' select terms and the 144 broadcast
buffers at the channel mouths. The spare class holds 189 cells here, the 168
of the field and 21 low ties (``spare_NN_flop_*``) that the placement's tie
repair put in front of the spare flops.

Project checks, views and model check
-------------------------------------

``make lp-checks`` passed: nine chains shift in simulation of the routed
netlist, the outline equals release 1.2's (die 184.68 x 138.51 um, core
from (2.16, 2.16) to (182.52, 136.35) um) with utilization 54.03% reported,
SLVT 4.3%, no shape above M7, the slice report holds 95 groups, the
floorplan check passes, the four-state check passes, 2,542 hold buffers are
classified with 1,654 outside the port paths, and the routed netlist is
proved equal to the release 2.0 RTL. ``make views-files`` and ``make
model-check`` on this layout gave the six models and::

    func SS: largest difference +2.53 ps (tile input setup)
    func TT: largest difference +2.28 ps (result output hold)
    func FF: largest difference -2.26 ps (result output setup)
    shift SS: largest difference +2.53 ps (tile input setup)
    shift TT: largest difference +2.28 ps (tile input setup)
    shift FF: largest difference -2.26 ps (result output setup)
    model check: PASS, 20 figures and their ports in each of 2 modes at each of 3 corners within 5.0 ps

Not checked here
----------------

The planted faults of the release bars did not run (run r27 runs them).
Lane 1 bank 0 leads its read registers by 103.9 ps at SS on extracted
wires, 3.9 ps over the 100 ps of the clocking notes, with no hold buffer at
its read registers, and four banks lead their launching registers at FF by
less than the 45 ps aim (run r25). Power and IR drop rest on the abstract
SRAM and are estimates.
