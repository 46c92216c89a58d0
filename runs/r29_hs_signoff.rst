r29: release 3.0, the whole sign-off of fxe_hs
==============================================

The release 3.0 layout (``build/hs/pnr``, ``final.def`` sha256
``324962f0a9ac692e...``, built by ``make hs-gds`` on four layout threads from
the RTL of commit ``4ff95b7``; the trial3 folder of run r28 gave the same
digest) was judged by the whole sign-off of level ``fxe_hs`` with
``--record`` on four jobs, at commit ``9cd6776``. The project's checks, the
views and their model check ran on the same layout.

::

    PASS  frozen       3 of 3 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  slack        36 of 36 items passed, 661 s
    PASS  power        4 of 4 items passed, 902 s
    PASS  clocks       16 of 16 items passed, 1053 s
    PASS  gatesim      24 of 24 items passed, 1264 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS fxe_hs: 30 passed; not applicable: antenna, levels, faults, record

``record`` wrote the level's rows of ``runs/signoff.csv``, and the planted
faults run only with the release bars. A whole run of the same commit
without ``--record`` before it gave the same figures and failed only
``record``, since no row was written yet.

Figures
-------

Release 2.0 is run r26, at 1.0 ns. Power and area are split by
``scripts/power_breakdown.py`` on this run's folder
(``build/reports/hs_analysis``).

=========================================== ================== ==================
figure                                      release 2.0 (r26)  release 3.0
=========================================== ================== ==================
functional period                           1.0 ns             0.833 ns
setup, func, SS / TT / FF                   +27.4 / +192.9 /   +28.1 / +129.0 /
                                            +267.8 ps          +179.0 ps
setup, shift, SS / TT / FF                  +846.7 / +894.7 /  +846.1 / +893.8 /
                                            +920.2 ps          +919.7 ps
hold, SS / TT / FF (both modes)             +24.6 / +13.0 /    +22.8 / +12.9 /
                                            +6.1 ps            +6.7 ps
worst setup path at SS                      I1                 I2 (``i2_pos_x_q``
                                                               to ``i3_top_y_q``)
result outputs, setup at SS                                    +124.5 ps
logic power, TT, workload (goal 16.8 mW)    12.48 mW           16.13 mW
clock network                               3.48 mW            4.93 mW
sequential                                  6.18 mW            7.55 mW
combinational                               2.82 mW            3.65 mW
logic energy per cycle                      12.5 pJ            13.4 pJ
block power (estimate, abstract SRAM)       70.70 mW           79.70 mW
cell area, spares in (goal 6,300 um2)       5,965.1 um2        6,238.1 um2
utilization of the release 1.2 core         54.0%              55.2%
placed cells                                35,656             37,332
synthesized cells                           28,921             29,683
registers                                   8,839              9,242
clock gates                                 96                 108
SLVT share                                  4.3%               4.8%
clock slew at TT (limit 60 ps)              34.5 ps            32.8 ps
clock latency at SS                         285 ps             287.5 ps
port registers against the mean (sign-off)  18.7 ps            23.8 ps (limit
                                                               41.7 ps)
sustained / peak pixels per cycle           1.257 / 1.667      1.257 / 1.667
pixel rate, sustained                       1.26 Gpixel/s      1.51 Gpixel/s
coverage, lines / branches                  99.4 / 99.3%       99.4 / 99.3%
mutants, all / control                      100 / 90%          100 / 85%
=========================================== ================== ==================

The worst setup path at TT and FF runs from ``result_tready`` to the
packer's ``room_one_q``, through its final select.

Slack by loop stage
-------------------

The flow's figures at each stage (``reports/*_stage_slack.rpt``), in ps;
the sign-off's worst, +28.1 ps at SS, is an I2 path. Recovery gives back
size and SLVT down to its 20 ps margin, so its column shows the margin, not
the room.

============== ========= ========== ============ =========
stage          placement clock tree detail route recovery
============== ========= ========== ============ =========
I1             59        28         35           20.0
I2             49        31         21           20.3
I3             54        31         32           27.6
P1             49        35         47           22.0
P2             65        75         55           24.7
W              389       329        307          234.4
A              182       138        113          63.5
fill selector  69        65         63           64.9
packer         92        61         68           30.0
============== ========= ========== ============ =========

The recovery stage (``9_recover.rpt``) resized 1,029 cells, swapped 475 SLVT
cells to LVT, took the SLVT share from 5.8 to 4.8% and the area from 6,253.9
to 6,234.1 um2, and left the flow's worst setup at +20.0 ps and hold at
+6.9 ps.

Power and area by class
-----------------------

============================ ======== ======== ========= =========
class                        2.0 mW   3.0 mW   2.0 um2   3.0 um2
============================ ======== ======== ========= =========
clock tree buffers           3.127    4.498    142.9     174.7
SRAM clock cells             0.203    0.232    (above)   (above)
clock gates                  0.147    0.198    25.2      28.4
registers                    6.156    7.515    3,222.0   3,368.9
hold buffers                 0.146    0.360    197.2     279.2
repair buffers               0.362    0.406    97.2      101.8
enable muxes and inverters   0.019    0.009    94.3      50.4
arithmetic                   0.587    0.845    591.3     682.8
other combinational          1.682    2.002    1,506.0   1,462.8
spares, ports, scan enable   0.049    0.060    89.1      89.1
logic                        12.478   16.125   5,965.1   6,238.1
============================ ======== ======== ========= =========

The registers' clock pins draw 5.40 mW (1.20 uW a flop clocked every cycle,
against 1.19 uW at 1.0 GHz in run r23's fit). At 1.2 GHz the same design
would draw 15.0 mW, and release 3.0 adds 403 registers (the lanes 150, the
packer 158, the fill selectors 220 less the 135 that the narrower constant
copies save, the loader 10), twelve clock gates and their tree, 1,022 hold
buffers and the wider arithmetic of the lanes.

Hold buffers by cause
---------------------

==================================== ======= =======
hold buffers (``make hs-checks``)    2.0     3.0
==================================== ======= =======
port paths                           888     927
scan links                           567     677
SRAM read registers                  0       0
SRAM inputs                          9       14
stage to stage across clock branches 894     1,805
other                                184     141
all                                  2,542   3,564
outside port paths                   1,654   2,637
==================================== ======= =======

Stage to stage paths between the lane's gated branches take twice as many
buffers: the cells sized for 0.833 ns shorten the short paths as well, most
between the P1 and P2 gates (265), the A and R gates (218) and the I2 and I3
gates (207). The port paths keep their 25 ps hold uncertainty in the flow.

Project checks, views and model check
-------------------------------------

``make hs-checks`` passed (checks notes, section on release 3.0): nine
chains shift in simulation of the routed netlist, the outline equals release
1.2's with utilization 55.16% reported, SLVT 4.8%, nothing above M7, 95
slice groups, the floorplan and four-state checks, 2,637 hold buffers
outside the port paths under the ceiling of 2,700, port registers within
20.7 ps of the mean at SS, and the routed netlist proved equal to the
release 3.0 RTL. ``make views-files`` and ``make model-check`` on this
layout gave the six models at 833 ps and::

    func SS: largest difference +1.21 ps (clk_ring latency min)
    func TT: largest difference +0.92 ps (ring input hold)
    func FF: largest difference +0.81 ps (clk_ring latency min)
    shift SS: largest difference +1.21 ps (clk_ring latency min)
    shift TT: largest difference +0.92 ps (ring input hold)
    shift FF: largest difference +0.81 ps (clk_ring latency min)
    model check: PASS, 20 figures and their ports in each of 2 modes at each of 3 corners within 5.0 ps

Layout points of release 2.0
----------------------------

From ``scripts/report_bank_clock.tcl`` on the recovered database and the
placement's displacement report (clocking and floorplan notes, Release 3.0):

========================================= ================= ===================
point                                     release 2.0 (r25) release 3.0
========================================= ================= ===================
banks over the 100 ps read lead at SS     1 (103.9 ps)      2 (103.1, 100.4 ps)
banks under the 45 ps write lead at FF    4 (38.3 to 43.5)  1 (41.9 ps)
cells moved over 10 um in legalization    12 (at most 55.7) 29 (at most 51.7)
========================================= ================= ===================

Not checked here
----------------

The planted faults of the release bars did not run in this run. Power and
IR drop rest on the abstract SRAM and are estimates, and the power figure
leaves glitches out, since its activity comes from a run without cell
delays.
