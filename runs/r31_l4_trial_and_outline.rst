r31: release 4.0 trial, first routed four-lane layout and the outline
=====================================================================

Release 4.0 is the release 2.0 function at four lanes and eight SRAMs
(``eco/l4_rtl.patch`` sets the top's ``LANES`` default to 4), laid out in an
outline of its own. Before the first full layout we synthesized the four-lane
RTL with the release 2.0 script and ran a trial placement and clock tree in
``build/l4/trial``. The first routed layout in ``build/l4/pnr`` then gave
the cell area from which the outline was sized and frozen. All figures are
from commit ``785ed65`` and its parent, whose flow gives the same
``final.def`` (sha256 ``977523b07a855c3f...``) before and after the outline
was frozen, since the ceiling set the same width.

Synthesis
---------

``make l4-synth`` runs the release 2.0 script at four lanes.

======================== ============ ============
figure                   release 2.0  release 4.0
======================== ============ ============
cells                    28,931       21,728
registers                8,839        7,295
standard-cell area       4,583.6 um2  3,530.2 um2
SLVT share               5.6%         6.2%
clock gates (placed)     96           81
======================== ============ ============

Four lanes take 77.0% of the five-lane area and 82.5% of the registers, as
the plan gave.

Trial placement and clock tree
------------------------------

``make l4-clock L4_BUILD=build/l4/trial`` ran the floorplan of release 4.0
(at the plan's provisional outline, which turned out to be the frozen one)
and the release 2.0 stages through the clock tree. The trial was then taken
through the routing stage alone, since the sign-off's power needs routed
nets, and judged with ``signoff run signoff/fxe_l4.toml --only power -D
layout=build/l4/trial`` (folder ``build/signoff/l4_trial_power``).

* The lane regions fill 70.0 to 73.3% of their rows after global placement
  (71 to 72% in release 2.0) and the channels 30.3 to 33.1%. Four cells move
  more than 10 um in legalization, at most 16.0 um.
* The clock stage closes setup at SS with 31.6 ps on the flow's estimates,
  and all bank clocks end within the read limit after the trim (lane 3 bank
  1 through ``ICGx2`` on its read gate, 90.6 ps).

Hold buffers by cause, counted by ``scripts/report_hold_buffers.tcl``:

========================================== ======== ======== ======== =========
cause                                      2.0      trial    trial    first
                                           routed   clock    route    routed
========================================== ======== ======== ======== =========
port paths                                 888      282      441      728
scan links                                 567      221      316      637
SRAM read registers                        0        0        0        0
SRAM inputs                                9        0        3        3
stage to stage across clock branches       894      660      1,179    1,269
other                                      184      13       87       98
all                                        2,542    1,176    2,026    2,735
outside port paths                         1,654    894      1,585    2,007
========================================== ======== ======== ======== =========

The stage-to-stage buffers rise against release 2.0 although a lane is
gone. The clock stage's gate report shows why: after the gate balance every
stage gate stood within 10 ps of its neighbours, and the bank clock lead,
which hangs the bank clock buffers three or four levels up the tree, then
moved the south lanes' stage gates by up to 20 ps (lane 2's I1 from -9.2 to
-25.1 ps and its I2 from +2.9 to +15.1 ps; lane 3's I1 to -13.9 ps). I1 to
I2 alone takes 307 buffers, against 33 in release 2.0. A second balance
after the lead, which left the bank registers' gates as the lead set them,
brought those gates back within 10 ps on the estimates but gave 2,771 hold
buffers at the routed hold round against 2,715 (``build/l4/exp_c``), so it
was not kept, as in run r24.

**Release 4.0 keeps at most 2,100 hold buffers outside the port paths in its
routed database, and none at the SRAM read registers.** That is the first
routed layout's 2,007 rounded up, set before closure, and it stands above
release 2.0's 1,900 for the cause above.

Power by unit
-------------

Sign-off power on the workload at TT, split by ``scripts/power_breakdown.py``
(release 2.0 from run r26):

============ ============ ============ ============
unit (mW)    release 2.0  trial        first routed
============ ============ ============ ============
lanes        2.03 to 2.07 1.99 to 2.05 1.98 to 2.04
loader       0.31         0.31         0.31
dispatcher   0.90         0.80         0.80
packer       0.85         0.36         0.36
ring         0.11         0.11         0.11
other        0.11         0.10         0.10
logic        12.48        9.76         9.74
============ ============ ============ ============

The plan expected about 10.8 mW, with the lanes 10% busier. The
four-lane workload run takes 126,904 ns against 111,789 cycles at five
lanes, and a lane stays at about 2.0 mW, of which its clock tree and its
registers take 1.5 mW. The packer loses its regroup
register and three of its fifteen beat-buffer entries, and falls by
0.49 mW, more than the 0.12 mW that the plan counted. The goal of 11.5 mW
is kept with 1.8 mW to spare.

First routed layout and the outline
-----------------------------------

``make l4-gds`` ran every stage at the provisional outline, whose width the
floorplan settings take as the lesser of 56% for the plan's 4,630 um2 and
the die's ceiling. The routed database has 27,514 cells and 4,719 um2 of
standard cells after recovery (4,713.4 um2 by the recovery stage's own
count), 84.5 um2 of taps and
5,617.9 um2 of SRAMs. That is 10,421.4 um2 to place, which fills 56% of
18,609.7 um2: at release 1.2's core height of 134.19 um a core 138.68 um
wide and a die of 19,807 um2, over the ceiling of 19,600 um2. The ceiling
stands, and the core is the widest whole number of sites under it:

============================ =================================
core height                  134.19 um (497 rows), as release 1.2
core width                   137.16 um (2,540 sites)
core                         18,405.5 um2
die                          141.48 x 138.51 um, 19,596.4 um2
aspect ratio                 1.022
utilization, routed          56.62% (0.62 points over 56%)
============================ =================================

A square core would take at most 4 um2 more under the ceiling. The outline
is frozen in ``flow/l4/setup.tcl``, and the layout check holds the die and
core to it::

    PASS outline          die 0.0 0.0 141.48 138.51 (19596.4 um2) and core 2.16 2.16 139.32 136.35 um, frozen at die 0.0 0.0 141.48 138.51 and core 2.16 2.16 139.32 136.35 um
    INFO utilization      56.62% (cells 4719, taps 84, macros 5618 um2 over a core of 18406 um2), sized for 56.0%
    PASS aspect_ratio     1.022 (core 137.16 x 134.19 um), allowed 1.0 to 1.5

Before the settings froze it, the same check failed on this layout with
"the settings do not freeze it yet".

The flow's last figures for this layout were +21.2 ps of setup at SS and
+7.8 ps of hold at FF after recovery, with no routing violations and no
antenna faults.

Whole sign-off of the first layout
----------------------------------

``signoff run signoff/fxe_l4.toml -j 4 --out build/signoff/l4_first`` judged
this layout (``final.def`` ``977523b07a855c3f...``) before its spare list was
committed and before the level had recorded figures. 29 checks passed, and
``rebuilt`` (no committed spare list yet) and ``record`` (no row for
``fxe_l4`` in ``runs/signoff.csv``) failed, as they had to::

    figures: ... die_area_um2=19596 core_area_um2=18406 cell_area_um2=4719.4 ...
        setup_slack_ns=0.029752 hold_slack_ns=0.007346 ... logic_power_mw=9.7428
    SIGNOFF FAIL fxe_l4 (not signed off): 29 passed; failed: rebuilt, record

Setup was +29.8 ps at SS, hold +7.3 ps at FF, logic power 9.74 mW and
static IR drop 0.98%. The clock check passed at its bound of 50 ps, but it
found the last register of scan chain 6 (``g_lane[3].u_lane.wr1_addr_q[6]``)
30.7 ps ahead of the mean clock arrival at SS, over the 30 ps that release
4.0 keeps for port registers. The project's port skew check, which leaves
the scan ports out, found 20.9 ps. That register's gate was one of those
that the bank clock lead had moved (-6.1 to -19.4 ps on the estimates).

Two clock stages were tried from this layout's placement, each through to
the recovered database:

======================================== ================= ================= =================
clock stage                              hold buffers      port registers    setup / hold
                                         outside ports     at SS (sign-off)  at SS / FF
======================================== ================= ================= =================
release 2.0's (this layout)              2,007             30.7 ps           +29.8 / +7.3 ps
every gate balanced again after the      2,113             20.2 ps           +29.5 / +6.9 ps
lead but the read gates (``exp_d``)
the port registers' gates balanced       1,938             19.7 ps           +31.5 / +7.6 ps
again after the lead (``exp_f``)
======================================== ================= ================= =================

The third balances only the gates whose registers drive an output port or
take an input port, the chains' ends included (14 gates, three moved), and
became the release 4.0 clock stage (run r32). The figures of ``exp_d`` and
``exp_f`` are from ``signoff run ... --only clocks,slack -D
layout=build/l4/exp_d`` (and ``exp_f``).
