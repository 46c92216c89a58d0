r06: port buffers, slew and hold on routed wires
================================================

Sign-off wants a buffer between every switching port and the logic behind
it. The clock stage now puts a ``BUFx4`` at each signal pin and marks it
dont_touch, because repair had earlier folded a port buffer into the scan
enable tree. Three more sign-off runs on the routed block followed, each
fixing what the one before found.

The first version buffered the clock ports too. The tree then started behind
a ``BUFx4`` at the pin, grew to 10 to 13 levels and 350 ps of latency, and
the port registers spread to 37.7 ps from the mean. It also left the port's
old net on the inner side of the buffer, so the netlist writer renamed it::

    [WARNING STA-3592] write_verilog: the name of net tile_tvalid would read as another's, so the file calls it net_tile_tvalid.

Clock ports are now left to their trees, and the port keeps its net while
the cells behind it move to the new one. The same run failed the slew limit
on four pins of the loader's write broadcast into lane 3 and hold at a bank
input::

    fail slew/func/SS: 4 pins over; worst load_slew9240/A 0.3445 ns (at most 0.32)
    fail hold/func/FF: -0.005077 ns (at least 0), g_lane[0].u_lane.wr0_data_q[46]$_DFF_P_/QN to g_lane[0].u_lane.u_bank0.u_ram/wd_in[46]

Design repair now keeps 15% of each slew limit in hand, and one round of
hold repair runs on the extracted detailed routes, followed by an
incremental reroute. With a margin of 3 ps and then 10 ps in that round,
hold still missed at the scan and result inputs::

    fail hold/func/SS: -0.005303 ns (at least 0), scan_in[0] to g_lane[3].u_lane.i1_pos_x_q[5]$_DFF_P_/SI
    fail hold/func/FF: -0.000424 ns (at least 0), result_tready to u_packer.credit_q$_SDFF_PP0_/D

On the second path the flow read 28.8 ps of slack. The net behind the
``result_tready`` buffer runs 88 um to the packer, and the flow timed the
buffer against its whole 17.8 fF, which slows the next gate by 23 ps, where
sign-off's reduced model shows the buffer 2.1 fF. The last round now keeps
15 ps.

The port register furthest from the mean was the end of scan chain 1, on the
gate of lane 3's write registers (``wr1``), 29.7 ps early at SS against the
limit of 50 ps and the 30 ps aimed at. Three write gates of the south lanes
sit near the clock pins and their registers arrived 30 to 37 ps ahead of the
mean. The clock stage now puts one ``BUFx2`` in front of each gate that is
more than 20 ps early.

============================== ======== ========= ========= =========
sign-off figure                clock    slew and  hold      gates and
                               ports    routed    margin    margin
                               buffered hold, 3ps 10 ps     15 ps
============================== ======== ========= ========= =========
setup WNS at SS                +40 ps   +36 ps    not kept  +45 ps
hold WNS at FF                 -5.1 ps  -4.8 ps   -0.4 ps   +2.1 ps
mean clock latency at SS       330 ps   259 ps    not kept  257 ps
clock skew                     66 ps    54 ps     not kept  37 ps
port register furthest         37.7 ps  29.7 ps   not kept  17.5 ps
clock pin slew at TT           35.0 ps  33.3 ps   not kept  33.4 ps
pins over the slew limit       4        0         0         0
hold buffers                   not kept 5,747     not kept  9,037
============================== ======== ========= ========= =========

The hold buffers are the price of the last column: 4,098 after the tree,
1,161 on global routes and 3,778 on the extracted routes. Cells rose from
34,443 after placement to 44,804, and utilization from 55.5% to 59.5%.
Most of them sit on scan chain links between registers of different clock
branches and on the port inputs, whose budgets count from the mean arrival.

On the last layout the other layout groups of sign-off ran too
(``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``drc`` and
``lvs``). Each passed every item and failed only on its stale row in the
pending list::

    figures: die_area_um2=24633 core_area_um2=23277 cell_area_um2=6733.3 wire_length_um=3.8827e+05
    routing opens pass 0 of 47896 signal nets open
    drc deck pass ran 258 rules; 36347 markers lie in 13 rules that stock blocks break too, and are not judged
    lvs opens pass 0 of 47898 nets open

The deck ran on 54 of the die's 266 windows, and the SRAM has no layout, so
drc and lvs take it as its LEF pins. The equivalence check proves the final
netlist, with its port, clock and hold buffers, equal to the RTL with
``scan_en`` held at 0. Not run on this layout: power, IR drop, the testbench
on the final netlist and the rest of sign-off.
