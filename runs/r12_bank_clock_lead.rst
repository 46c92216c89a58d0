r12: banks clocked ahead of the registers that write them
=========================================================

Each bank clock pin hangs on a ``BUFx12f`` that the tree builder balances
with the registers around it. On run r11 the bank clock pins lay 5 ps after
the mean of the registers that launch into them, at SS and at FF, and the
bank's 50 ps of hold at every input took 4,165 of the 6,891 hold buffers
(``scripts/report_bank_clock.tcl`` on the routed database)::

    lane   bank   corner bank_clk   launch  early_l  capture   offset in_setup  in_hold     read hold_buf
    0      0      SS     254.8    247.6    243.3    260.6      7.3    328.2     85.2    693.3    444
    0      0      FF     155.6    146.6    142.8    160.4      9.0    616.1     12.6    711.2

At a capture pin an earlier clock eases hold, and the read data then reaches
its register earlier, so the read cycle gains the same time. Only the
register-to-bank setup paths lose it, and the worst of them had 212 ps to
spare at SS. The clocking notes (section Bank clock lead) derive the bounds:
at least 45 ps ahead of the earliest launching register at FF, and at most
100 ps ahead of the earliest read register at SS.

Method
------

After the tree and before repair, the clock stage moves each bank's clock
buffer up the tree, one level at a time, to the net that drives its present
driver, until the bank leads its earliest launching register by 45 ps at FF.
It then puts ``BUFx2`` delay cells in front of the bank buffer while the bank
leads its earliest read register by more than 100 ps at SS, and takes back a
cell that breaks the 45 ps. The stage log gives each bank::

    bank clock: g_lane\[0\].u_lane.u_bank0.u_ram 4 levels up, 1 delay cells, FF 169.0 to 112.5 ps (launch 164.6), SS lead on read 102.9 ps
    bank clock: g_lane\[0\].u_lane.u_bank1.u_ram 4 levels up, 2 delay cells, FF 181.7 to 122.6 ps (launch 170.9), SS lead on read 97.9 ps

Four banks rose three levels and six rose four, with 0 to 3 delay cells.
A first trial with a lead of 50 ps and no delay cells left leads of up to
75 ps at FF and 140 ps at SS. The bank inputs then needed no hold buffers,
but the read registers of the banks with the largest lead took 628, which
set the read limit and the delay cells.

Results
-------

Flow figures are on extracted wires, and slack and power are sign-off's.

================================================= =============== ===============
figure                                            r11             r12
================================================= =============== ===============
bank clock against launching registers, mean SS   +5.0 ps         -92.0 ps
same at FF                                        +5.3 ps         -52.6 ps
hold buffers at bank inputs                       4,165           0
hold buffers, all                                 6,891           2,965
hold buffers at read registers                    0               115
cells, taps and fill aside                        43,048          38,914
standard-cell area                                6,584 um2       6,263 um2
utilization (cells, taps, macros)                 56.59%          55.26%
read cycle slack at SS (flow)                     662.1 ps        760.8 ps
bank input setup slack at SS (flow)               211.5 ps        282.4 ps
bank input hold slack at FF (flow)                9.8 ps          12.4 ps
setup at SS, hold at FF (sign-off)                +45.8, +6.8 ps  +29.5, +7.2 ps
power (sign-off estimate)                         74.8 mW         74.6 mW
================================================= =============== ===============

The worst setup path is lane arithmetic in both runs (an interpolation
product of lane 3 before, the carry chain into lane 4's phase scaling
after), not a bank path. Its slack moved with the repair and placement
around it.

The whole sign-off ran on this layout: every group passed except
``record``, whose recorded cell area and wire length are those of run r09
(6,479 um2 and 379,580 um), against 6,263 um2 and 315,020 um here. The
floorplan check, the project checks (scan shift through nine chains,
utilization 55.26%, SLVT 6.5%, routing layers, slice placement) and the
routed netlist's equivalence with ``golden_x: free`` passed too. We keep
this design. Its record is renewed by the closure run.

The 115 hold buffers at the read registers belong to the two banks that stay
more than 100 ps ahead of their read registers at SS (lane 2 bank 0 at
109 ps with 65 buffers, lane 0 bank 0 at 103 ps with 50), because one more
delay cell would have broken their write lead at FF.
