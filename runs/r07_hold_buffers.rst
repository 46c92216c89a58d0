r07: hold buffers on scan links and on the margin of the routed round
=====================================================================

The routed block of r06 met timing but carried 9,037 hold buffers, about a
fifth of its cells, and utilization rose from 55.5% after placement to 59.5%.
We sorted the buffers of that database by the endpoint that each chain of
buffers feeds and by the cell that drives it. SI pins are the chain links of
the shift mode, the other endpoints belong to the functional mode.

================================================== ======== ========
hold buffers by endpoint                           r06      r07
================================================== ======== ========
scan chain links (register to SI)                  4,688    790
SRAM inputs (register or logic to the bank pins)   2,408    2,656
functional D pins (register or logic to D)         1,318    742
data input ports (port to D or SI)                 506      675
other (logic, output port buffers)                 117      106
total                                              9,037    4,969
================================================== ======== ========

Of the 8,825 chain links of r06, 1,337 joined registers behind different clock
gates or a gate and the free-running tree, and they took 1,668 buffers. The
chains were stitched by location alone, so a chain crossed from one gated
stage to the next many times inside a lane. Another 2,889 buffers sat on
links within one clock branch, 1,753 of them on links whose registers share a
leaf buffer. Such a link has no skew to cover: the SDFH clock to QN of about
28 ps at FF just fell short of the 10 ps uncertainty, the 7 ps hold time of
SI and the 15 ps that the last repair round kept on every endpoint.

The 15 ps were set in r06 for the port paths alone. Sign-off still reads the
scan input path as the worst hold, where the flow reads 15.8 ps::

    hold/func/FF: 0.002053 ns (at least 0), scan_in[0] to g_lane[3].u_lane.i1_pos_x_q[5]$_DFF_P_/SI

A port path needs hold delay at all because its budget counts from one
reference register, whose early clock arrival launches the port while the
late arrival of the capturing register closes it. No common path is credited
between two clock paths of about 150 ps at FF, so the 5% derates cost about
15 ps on top of the 10 ps uncertainty and the hold time, and the port buffer
and its wire cover only part of that. The minimum delay of 0 and the derates
are the specification's, so these buffers stay.

Fix
---

* The chains are still split by location into the same parts, and each part
  still keeps the location order, but the registers of each clock branch
  (each gate, and the free-running tree) now follow each other as a group.
  Links across branches fell from 1,337 to 128.
* The last hold round on extracted wires keeps 5 ps. The registers that a data
  input port reaches through logic (159 clock pins) get a hold uncertainty of
  25 ps for that round alone, so the port paths keep 15 ps more than before
  the change, and the rest of the block is not buffered for an error that the
  flow makes only on the long nets behind the port buffers.

Results
-------

Flow figures on extracted routes, func mode, r06 database against the new
one. Port skew is the register behind or in front of a signal port furthest
from the mean ``clk_core`` arrival, measured by the flow.

=================================== ============ ============
figure                              r06          r07
=================================== ============ ============
hold buffers                        9,037        4,969
cells (macros counted, no taps)     44,834       40,733
cell area                           6,733.3 um2  6,436.7 um2
utilization (cells, taps, macros)   59.47%       58.19%
setup WNS at SS (``clk_core``)      +30.3 ps     +31.5 ps
hold WNS at FF                      +10.4 ps     +7.6 ps
port register from the mean, SS     16.8 ps      20.9 ps
port register from the mean, FF     9.3 ps       9.9 ps
scan chains                         7 x 1,091,   7 x 1,091,
                                    1,090, 107   1,090, 107
=================================== ============ ============

The hold buffers of the clock stage fell from 4,098 to 3,536, those on global
routes from 1,161 to 1,037 and those on extracted routes from 3,778 to 396.
The router left no violations and no antenna faults. The project checks on
the new layout::

    SCAN PASS: 9 chains
    77 clock gates, every test enable on scan_en: yes
    PASS slice_placement  95 groups, every scripted register within its rows and in bit order
    FAIL utilization      58.19% (cells 6437, taps 86, macros 7022 um2 over a core of 23277 um2), target 56.0% within 1.0 point

Aspect ratio, SLVT share, RVT cells, routing layers and the SRAM count pass.
Utilization fails as it did at 59.5% in r06.

Not run and open
----------------

* The sign-off timing run was not made on this layout, so the figures above
  are the flow's. The margin of 5 ps for internal paths rests on the r06 run
  with 3 ps, in which sign-off missed hold only on port paths. Sign-off must
  confirm hold on internal paths and the port register skew.
* Utilization is still 2.2 points over the target. The SRAM inputs now take
  the largest share of hold buffers (2,656), because the bank view asks for
  50 ps of hold at every pin. Links within one branch but on different leaves
  remain (571 buffers), since the leaves are not known when the chains
  are stitched.
