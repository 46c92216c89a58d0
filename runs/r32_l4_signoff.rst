r32: release 4.0, the whole sign-off of fxe_l4
==============================================

The release 4.0 layout (``build/l4/pnr``, ``final.def`` sha256
``ba362d198974ff28...``), built by ``make l4-gds`` from commit ``4086920``
with the clock stage that balances the port registers' gates after the bank
clock lead (run r31), was judged by the whole sign-off of level ``fxe_l4``
with ``--record`` on four jobs (folder ``build/signoff/fxe_l4``). The
project's checks, the views and their model check ran on the same layout.

::

    PASS  frozen       1 of 1 items passed
    PASS  slack        36 of 36 items passed, 458 s
    PASS  clocks       16 of 16 items passed, 671 s
    PASS  ir           2 of 2 items passed, 866 s
    PASS  coverage     3 of 3 items passed, 898 s
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... die_area_um2=19596 core_area_um2=18406 cell_area_um2=4726.5 ...
        setup_slack_ns=0.031529 hold_slack_ns=0.007573 ... logic_power_mw=9.7202
    SIGNOFF PASS fxe_l4: 30 passed; not applicable: antenna, levels, faults, record

``record`` wrote the level's 17 rows of ``runs/signoff.csv``, and the planted
faults run only with the release bars (run r33). The goals::

    1.1049 (at least 1)
    1.3333 (at least 1.33)
    19596 (at most 19600)
    9.7202 (at most 11.5)
    4726.5 (at most 4800)

Figures
-------

Release 2.0 is run r26.

=========================================== ============== ==============
figure                                      release 2.0    release 4.0
=========================================== ============== ==============
lanes and SRAMs                             5 and 10       4 and 8
die                                         184.68 x       141.48 x
                                            138.51 um,     138.51 um,
                                            25,580 um2     19,596.4 um2
core                                        180.36 x       137.16 x
                                            134.19 um      134.19 um
aspect ratio of the core                    1.344          1.022
utilization (cells, taps, macros)           54.0%          56.66%
logic power, TT, workload                   12.48 mW       9.72 mW
clock network                               3.48 mW        3.00 mW
sequential                                  6.18 mW        4.95 mW
combinational                               2.82 mW        1.77 mW
block power (estimate, abstract SRAM)       70.70 mW       56.29 mW
cell area, spares in                        5,965.1 um2    4,726.5 um2
placed cells                                35,656         27,507
synthesized cells                           28,921         21,720
clock gates                                 96             81
SLVT share                                  4.3%           6.5%
setup, func, SS / TT / FF                   +27.4 / +192.9 +31.5 / +232.8
                                            / +267.8 ps    / +301.0 ps
setup, shift, SS / TT / FF                  +846.7 /       +797.3 /
                                            +894.7 /       +860.4 /
                                            +920.2 ps      +895.8 ps
hold, SS / TT / FF (both modes)             +24.6 / +13.0  +25.3 / +14.5
                                            / +6.1 ps      / +7.6 ps
clock slew at TT (limit 60 ps)              34.5 ps        33.1 ps
clock latency at SS                         285 ps         273 ps
port registers against the mean             18.7 ps        19.7 ps
static IR drop, VSS / VDD (estimate)        0.98%          0.98% / 0.67%
wire length                                 313,711 um     229,799 um
sustained / peak pixels per cycle           1.257 / 1.667  1.105 / 1.333
coverage, lines / branches                  99.4 / 99.3%   99.4 / 98.2%
mutants, all / control                      100 / 90%      96.7 / 90%
=========================================== ============== ==============

The branches not reached are the packer's two-beat arms, which four lanes
never take, and the mutant that survives besides release 2.0's two is the
credit test's bit 6, true either way at four lanes (verification notes,
Release 4.0). The port registers' figure is the sign-off's, scan chain ends
included; the project's check, which leaves the scan ports out, gives
20.4 ps at SS.

Power by class and by unit
--------------------------

Split by ``scripts/power_breakdown.py`` on this run's folder
(``build/reports/l4_analysis``):

============================ ======== ========
class (mW)                   2.0      4.0
============================ ======== ========
clock tree buffers           3.127    2.707
SRAM clock cells             0.203    0.154
clock gates                  0.147    0.131
registers                    6.156    4.924
hold buffers                 0.146    0.145
repair buffers               0.362    0.148
enable muxes                 0.019    0.009
arithmetic                   0.587    0.414
other combinational          1.682    1.045
spares, ports, scan enable   0.049    0.044
logic                        12.478   9.720
============================ ======== ========

============ ============ ============
unit (mW)    release 2.0  release 4.0
============ ============ ============
lane 0       2.03 to 2.07 1.973
lane 1                    2.043
lane 2                    1.999
lane 3                    2.026
loader       0.31         0.308
dispatcher   0.90         0.802
packer       0.85         0.359
ring         0.11         0.109
other        0.11         0.102
============ ============ ============

Hold buffers by cause and cell area by class
--------------------------------------------

==================================== ======= =======
hold buffers (``make l4-checks``)    2.0     4.0
==================================== ======= =======
port paths                           888     716
scan links                           567     655
SRAM read registers                  0       0
SRAM inputs                          9       0
stage to stage across clock branches 894     1,202
other                                184     81
all                                  2,542   2,654
outside port paths                   1,654   1,938
target outside port paths            1,900   2,100
==================================== ======= =======

========================== ======= =======
cell area (um2)            2.0     4.0
========================== ======= =======
registers                  3,222.0 2,659.3
enable muxes and inverters 94.3    64.7
arithmetic                 591.3   464.5
hold buffers               197.2   219.7
repair buffers             97.2    52.6
clock tree and SRAM clock  142.9   128.1
clock gates                25.2    21.3
scan enable tree           40.0    40.0
port buffers               29.8    29.8
spare cells                19.3    18.4
other combinational        1,506.0 1,028.2
all                        5,965.1 4,726.5
========================== ======= =======

The stage-to-stage hold buffers stay above release 2.0's although a lane is
gone, for the cause that run r31 found: the bank clock lead moves the south
lanes' stage gates after their balance.

Project checks, views and model check
-------------------------------------

``make l4-checks`` passed: nine chains shift in simulation of the routed
netlist (901 registers on each ``clk_core`` chain, 107 on ``clk_ring``), the
die and core equal the frozen outline with utilization 56.66% reported,
SLVT 6.5%, no shape above M7, the slice report holds 76 groups, the
floorplan check passes, the four-state check passes, 2,654 hold buffers are
classified with 1,938 outside the port paths, the port registers stand
within 20.4 ps (SS), 14.7 ps (TT) and 11.5 ps (FF) of the mean, and the
routed netlist is proved equal to the release 4.0 RTL. ``make
l4-views-files`` and ``make l4-model-check`` on this layout gave the six
models and::

    func SS: largest difference +3.09 ps (result output hold)
    func TT: largest difference +2.70 ps (result output hold)
    func FF: largest difference +2.63 ps (result output hold)
    shift SS: largest difference +3.09 ps (tile input setup)
    shift TT: largest difference +2.70 ps (result output hold)
    shift FF: largest difference +2.63 ps (result output hold)
    model check: PASS, 20 figures and their ports in each of 2 modes at each of 3 corners within 5.0 ps

Layout points
-------------

From ``scripts/report_bank_clock.tcl`` on the recovered databases of both
releases (clocking notes, Release 4.0) and the placement's displacement
report:

========================================= ================= ===================
point                                     release 2.0       release 4.0
========================================= ================= ===================
banks over the 100 ps read lead at SS     2 (106.4, 101.3)  2 (105.7, 105.0 ps)
banks under the 45 ps write lead at FF    4 (38.3 to 43.5)  4 (38.3 to 42.8 ps)
cells moved over 10 um in legalization    12 (at most 55.7) 4 (at most 16.0 um)
========================================= ================= ===================

Not checked here
----------------

The planted faults of the release bars did not run in this run (run r33
runs them). Power and IR drop rest on the abstract SRAM and are estimates.
Two further mutant draws (``--seed 2`` and ``--seed 3``) ran outside this
run, with 27 and 30 of 30 and 18 and 18 of 20 (verification notes, Release
4.0).
