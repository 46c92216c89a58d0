r34: release 5.0 grid, trial and clock stage
============================================

Release 5.0 is release 4.0's four-lane part with each window bank built
from two ``fakeram7_256x32`` halves, sixteen in all, in release 4.0's
outline and pins. Before the first full layout we synthesized the release
5.0 RTL, laid the floorplan and power grid and ran an IR estimate on them,
and ran a trial placement and clock tree in ``build/m32/trial``. The first
routed layouts then showed what the clock stage had to change. Figures are
from the working tree between commits ``4f6b6f3`` and ``4fd0675``, whose flow
files, with the clock change of ``8076c81``, gave the final layout of run
r35.

Synthesis
---------

``make m32-synth`` runs the release 2.0 script at four lanes with the half
SRAM's views.

=============================== ============ ============
figure                          release 4.0  release 5.0
=============================== ============ ============
cells                           21,728       21,656
registers                       7,295        7,295
standard-cell area              3,530.2 um2  3,524.0 um2
SLVT share                      6.2%         6.2%
worst slack, ideal clocks       -70.9 ps     -85.9 ps
=============================== ============ ============

The standard-cell area is the chip area less 5,617.9 um2 of SRAM, as run
r31 counted it. The two halves cost no logic.

Power grid and IR before the trial
----------------------------------

Release 4.0's macro grid on the halves left six halves cut off from the mesh
(``PSM-9098``): four on VDD, the back-to-back halves of the east corners,
and two on VSS, the low halves of bank 0 there. The M6 straps of a macro
grid stop at its outer M5 straps, so they never reach past the half, and
the core's M7 straps at 10.8 um cross some 8.36 um halves with one net only,
as the review found (G2). Laying the macro grid over the halo changed
nothing. Each half therefore got M7 straps of its own, tied to the M8 mesh.
A strap of a half's grid that falls within 2 um of an abutting half is
removed by that half's grid, so the M5 pairs stand 2.2 to 6.2 um from the
half's edge.

The power stage's own estimate, with the straps as sources and each half
loaded at 5.82 mW (its abstract's 2.82 mW and the specification's 3 mW),
sized the grid over the halves:

=================================================== ================= =================
macro grid of each half                             VDD worst         VSS worst
=================================================== ================= =================
release 4.0's                                       6 halves cut off
one M7 pair of its own                              9.16 mV (1.31%)   16.6 mV (2.37%)
two M7 pairs                                        9.03 mV (1.29%)   14.2 mV (2.03%)
and M6 straps at 2.7 um                             7.11 mV (1.02%)   9.55 mV (1.36%)
and M5 straps 0.216 um wide, pitch 3.6 um (final)   5.95 mV (0.85%)   5.71 mV (0.82%)
=================================================== ================= =================

A half draws a whole 256 x 64 bank's current on half its width, so its M5
and M6 carry twice what they did over a release 4.0 bank, and doubling them
halved the drop. The worst drop of the final grid is on VDD at the high
halves of bank 0 in lanes 0 and 1 (0.69405 V at x 24.70 and 108.41 um,
y 115.49 um) and on VSS at lane 2 bank 0's low half (5.71 mV, x 6.34 um,
y 23.40 um). Release 4.0's grid read 3.39 and 4.53 mV on the same estimate.
The floorplan check confirms that the grid is connected on both nets and
that two or more M5 straps of each net cross all sixteen halves.

Trial placement and clock tree
------------------------------

``make m32-route M32_BUILD=build/m32/trial`` ran the stages through global
routing, and ``signoff run signoff/fxe_m32.toml --only power -D
layout=build/m32/trial`` judged the routed trial (folder
``build/signoff/m32_trial_power``).

* Each lane's two channels hold 208 to 210 um2 of lane cells in 500.4 um2 of
  rows (42%, against 30 to 33% in release 4.0's single channel), and the lane
  regions 74 to 76% of theirs (70 to 73%).
* Hold buffers by cause (``scripts/report_hold_buffers.tcl``):

========================================== ======== ======== ======== ======== ========
cause                                      4.0      4.0      5.0      5.0      5.0
                                           trial    routed   trial    trial    routed
                                           clock    (r32)    clock    route    (r35)
========================================== ======== ======== ======== ======== ========
port paths                                 282      716      665      753      813
scan links                                 221      655      243      425      740
SRAM read registers                        0        0        0        0        0
SRAM inputs                                0        0        0        0        4
stage to stage across clock branches       660      1,202    612      983      1,045
other                                      13       81       9        67       175
all                                        1,176    2,654    1,529    2,228    2,777
outside port paths                         894      1,938    864      1,475    1,964
========================================== ======== ======== ======== ======== ========

**Release 5.0 keeps at most 2,100 hold buffers outside the port paths in its
routed database, and none at the SRAM read registers**, release 4.0's
target: the trial's route stage stands 110 under release 4.0's trial.

* Sign-off power on the workload at TT, split by ``scripts/power_breakdown.py``:

============ ============ ============ ============ ============
unit (mW)    4.0 trial    4.0 (r32)    5.0 trial    5.0 (r35)
============ ============ ============ ============ ============
lanes        1.99 to 2.05 1.98 to 2.04 2.02 to 2.10 see run r35
loader       0.31         0.31         0.30
dispatcher   0.80         0.80         0.76
packer       0.36         0.36         0.35
ring         0.11         0.11         0.11
other        0.10         0.10         0.09
logic        9.76         9.72         9.81
============ ============ ============ ============ ============

The goal of 10.5 mW leaves 0.7 mW over the trial.

Clock stage
-----------

The first routed layouts used release 4.0's clock stage with one clock
buffer a bank in place of one a SRAM. They showed two things.

The tree builder does not leave the bank's buffer driving both halves: it
puts a leaf buffer of its own below it for each half's clock pin, so the
lead and the trim moved the two halves of a bank apart (16 leads in the
clock log, not 8). In three of the four layouts built that way on the final
grid, the route
stage's hold repair put 12 buffers on the read data of lane 2 bank 0's low
half (``rd_out[12]`` to ``[23]``), although the flow's own timing gave those
paths 88 ps of hold slack at FF before the repair and 108 ps after routing.
The clock stage now puts both pins back on one leaf buffer right after the
tree, between the pins, and removes the other. With that, no layout had a
buffer at the read registers.

Release 4.0 balanced the gated subtrees before the bank clock lead, and the
lead then moved the south lanes' stage gates (run r31). Here the lead and
the trim come first and the balance last, so that no step moves a gate
after its balance. The balance keeps release 4.0's threshold of 10 ps.

The hold buffers outside the port paths moved a lot between layouts that
differed in small ways, so each change was judged on the routed count:

============================================================= ============= ============
clock stage and settings                                      outside port  SRAM read
                                                              paths         registers
============================================================= ============= ============
lead and trim before the balance within 10 ps, a leaf a       2,108         0
half, 800 um2 regions, grid before its M5 straps moved
the same within 6 ps, grid before its M5 straps moved         2,031         0
the same within 6 ps, final grid                              2,149         12
trim after the balance, within 6 ps                           2,491         0
read gates left out of the balance, within 6 ps               2,402         12
within 10 ps, final grid                                      1,966         12
one leaf a bank, within 10 ps                                 2,408         0
one leaf a bank, within 6 ps                                  2,330         0
one leaf a bank, 630 um2 regions, within 6 ps                 2,123         0
one leaf a bank, 630 um2 regions, within 10 ps                1,938         0
the same, no lead onto the clock port's net (final)           1,964         0
============================================================= ============= ============

Before its M5 straps moved 2.2 um in, the grid of four halves had lost one
strap to its neighbour's grid, which the floorplan check then caught.

The lane regions had first been made 800 um2 so that they spanned both
channel mouths, which stand 26.7 um apart. At release 4.0's 630 um2 the lane
logic stands closer together, the channels take the rest (42% full), and
the stage-to-stage and "other" buffers fell (from 1,473 and 283 to 1,131
and 76 with one leaf a bank). The final layout keeps release 4.0's region
area and threshold, and meets the target with 136 to spare. The last row is
the change of run r35: there, one bank's lead had climbed onto the clock
port's own net, which the hand-off models could not describe, and the lead
now stops below the root buffer. The spread of
the table shows that the count moves by a few hundred with small changes, so
the margin under 2,100 is not large.

First routed layout's sign-off
------------------------------

The first routed layout (first row of the table above) was judged by a whole
sign-off before its spare list and figures were committed (folder
``build/signoff/m32_trial1``). 28 checks passed, with +28.8 ps of setup at
SS, +5.8 ps of hold at FF, 10.04 mW of logic power and 4,731.9 um2 of cells.
``rebuilt`` and ``record`` failed for the missing list and row, and
``frozen`` failed because the release 4.0 database it starts from holds the
256 x 64 SRAM, whose view the level did not read::

    ERROR frozen       0 of 1 items passed, 60 s
        error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library
        cell referenced (fakeram_256x64) for instance (g_lane\[0\].u_lane.u_bank0.u_ram)

``signoff/fxe_m32.toml`` now names that SRAM as a kit macro too, and
``frozen`` passes (3 of 3: pins, pin order and outline).

Floorplan check on bad floorplans
---------------------------------

The new tests of the floorplan check were seen to fail on the development
floorplans before they passed:

* ``row_width`` failed with 64 narrow rows outside the channel boxes, which
  were the channel rows in the halo band beyond the halves' ends, and with
  8 after the first widening of the test, the row that a halo cuts by 14 nm.
  The test now takes the channel from a halo and a row beyond the halves.
* ``sram_supply_VSS`` failed with 12 of 16 halves crossed by two M5 straps
  of each net, and ``sram_supply_VDD`` later the same way, on the grids
  whose strap next to an abutting half was removed.
* ``macro_site`` failed on the site-grid test for the eight halves that
  cannot start on a site, which release 5.0 leaves out with its reason.

What was not checked
--------------------

* The SS hold of the read paths, which sign-off does not judge, was not
  examined as the cause of the 12 read-register buffers. They are gone with
  one leaf a bank, and the cause was not found.
* The trial's power figure rests on global routes, as in run r31.
