r11: legalizer moves after global placement
===========================================

The floorplan notes said that the legalizer moved some cell by as much as
114 um. Each legalization of the flow now writes its moves, largest first,
with the cell's group and what lay under its place before
(``reports/5_displacement.rpt`` and the clock and routing stages' own). On
the layout of run r10 the first report began::

    cells 30287  mean 2.07 um  largest 113.0 um  over 10 um 1383
    113.0    rebuffer694     INVx1_ASAP7_75t_SL     lane_4   rows (58.2 18.5)
    112.3    rebuffer348     INVx1_ASAP7_75t_SL     lane_4   rows (58.6 19.1)
    111.6    rebuffer673     INVx1_ASAP7_75t_SL     lane_4   rows (59.0 19.6)

(the label for a place in no fence and on no bank was later renamed
``open``). The placed wire length rose by 20% in that legalization.

Causes and fixes
----------------

``rebuffer694`` and its neighbours are inverter pairs that timing-driven
global placement inserted on the loader's write broadcast, between lane 3's
and lane 4's write data registers. The pair that fed only lane 4 was made a
member of lane 4 by its fanout, although it stood next to lane 3, and the
legalizer dragged it 113 um into lane 4's fence. A cell that is not named for
a lane now joins a fence only if placement put it within 5 um of it.

With that fixed the report read::

    cells 30287  mean 1.47 um  largest 54.5 um  over 10 um 1116
    54.5     rebuffer589     INVx1_ASAP7_75t_SL     none     fence lane_1 (92.8 134.1)
    52.1     _35012_         OR2x2_ASAP7_75t_L      none     bank (18.8 135.1)

``_35012_`` drives the chip enable of lane 0's bank 0. A bank did not count
as a load of its lane, so the logic in front of the bank pins joined no
fence, and after placement beside the pins it was pushed out through the
channel mouth. Banks now count as lane loads. The last class were cells of
other units that placement put inside a fence beside the lane cells they
connect to (repeaters shared by two lanes, the dispatcher's per-lane
constants). A cell inside a fence that shares a net with a cell of that lane,
or drives one through logic, now joins that lane.

A hard placement blockage over the two gaps between the north pairs, where
no rows fit, was also tried. Global placement did not take it into account,
the moves were the same to the last cell, and it was not kept.

Results
-------

================================================= =============== ===============
figure                                            r10             r11
================================================= =============== ===============
after global placement: largest, mean move        113.0, 2.07 um  44.5, 0.36 um
after global placement: cells moved over 10 um    1,383           138
placed wire length added by legalization          20%             2%
clock stage, largest move of its three rounds     90, 30, 114 um  45, 6, 46 um
routing stage, largest move                       98 um           1.6 um
legalized wire length after the clock stage       344,132 um      298,599 um
hold buffers                                      4,595           6,891
hold buffers at bank inputs                       2,281           4,165
cells, taps and fill aside                        40,738          43,048
setup at SS, hold at FF (sign-off)                +38.0, +7.6 ps  +45.8, +6.8 ps
power (sign-off estimate)                         74.7 mW         74.8 mW
================================================= =============== ===============

The 25 largest remaining moves (the report lists 25), all over 40 um, are
mostly repeaters that global placement put on
the straight line between the tops of two north channels, in the gaps and
along the banks' top edge, where there are no rows. They move down to the
band between the pairs.

The hold buffers at the bank inputs almost doubled. The inverters and gates
in front of the bank pins now stay beside the pins, where before they stood
some 50 um away at the channel mouth, and that wire had given the bank
inputs part of their 50 ps hold time. Run r12 removes that need at its
cause. Only the sign-off groups ``slack`` and ``power`` ran on this layout.
