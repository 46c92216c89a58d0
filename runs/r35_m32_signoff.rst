r35: release 5.0, the whole sign-off of fxe_m32
===============================================

The release 5.0 layout was judged twice by the whole sign-off of level
``fxe_m32`` with ``--record`` (folder ``build/signoff/fxe_m32``). Both runs
gave **SIGNOFF PASS**. After the first, the hand-off views failed their model
check, and the clock stage changed. The second run judged the final layout,
built by ``make m32-gds`` from commit ``8076c81`` (``final.def`` sha256
``c391ebcffff089f3...``), and its figures
are those recorded in ``runs/signoff.csv`` at commit ``2de80de``.

First sign-off and the model check
----------------------------------

The first run judged the layout of run r34's last but one row (1,938 hold
buffers outside the port paths). It passed with +29.8 ps of setup at SS and
+7.2 ps of hold at FF. ``make m32-views`` then built the views, and the model
check failed 84 of its figures, every one of ``clk_core`` in both modes and at
every corner, while ``clk_ring`` stayed within 1.3 ps::

    FAIL func SS clk_core latency min: model 189.09, flat 177.82, difference +11.27 ps
    FAIL func SS tile input setup: worst slack model 635.14, flat 622.61, difference +12.53 ps
    FAIL shift FF clk_core latency min: model 106.45, flat 99.23, difference +7.22 ps
    model check: FAIL, 84 failures

The views of release 4.0, rebuilt with the same SDC, passed, so the change of
the SRAM derates' pattern was not the cause. The netlist was: the bank clock
lead had moved lane 1 bank 1's buffer four levels up, onto the net of the
``clk_core`` port itself, so the port drove a delay chain to a bank beside the
root buffer. The timing model describes the clock tree from the port through
one tree, and its arcs stood about 5% of the clock latency off flat timing.
The lead now stops below the root buffer (``flow/m32/clock.tcl``). The next
layout has every bank lead 3 levels up, and its model check passes within
5 ps (``make m32-views``, 20 figures and their ports in each mode at each
corner).

Final sign-off
--------------

::

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    figures: ... die_area_um2=19596 core_area_um2=18406 cell_area_um2=4697 ...
        setup_slack_ns=0.027314 hold_slack_ns=0.007041 ... logic_power_mw=9.7998
    SIGNOFF PASS fxe_m32: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` keeps the pins, their order and the outline of release 4.0's
routed database. ``equiv`` compares the sixteen SRAMs at their pins. The
goals::

    1.1049 (at least 1)
    1.3333 (at least 1.33)
    19596 (at most 19600)
    9.7998 (at most 10.5)
    4697 (at most 4900)

Figures
-------

Release 4.0 is run r32.

=========================================== ============== ==============
figure                                      release 4.0    release 5.0
=========================================== ============== ==============
SRAMs                                       8 of 256 x 64  16 of 256 x 32
die, both                                   141.48 x       141.48 x
                                            138.51 um      138.51 um
utilization (cells, taps, macros)           56.66%         56.71%
logic power, TT, workload                   9.72 mW        9.80 mW
clock network                               3.00 mW        3.02 mW
sequential                                  4.95 mW        4.97 mW
combinational                               1.77 mW        1.82 mW
block power (estimate, abstract SRAM)       56.29 mW       102.92 mW
SRAMs in it (estimate)                      46.57 mW       93.13 mW
cell area, spares in                        4,726.5 um2    4,697.0 um2
placed cells                                27,507         27,653
SLVT share (layout check)                   6.5%           7.7%
setup, func, SS / TT / FF                   +31.5 / +232.8 +27.3 / +223.9
                                            / +301.0 ps    / +294.0 ps
setup, shift, SS / TT / FF                  +797.3 /       +795.7 /
                                            +860.4 /       +859.6 /
                                            +895.8 ps      +895.2 ps
hold, SS / TT / FF (both modes)             +25.3 / +14.5  +19.9 / +12.9
                                            / +7.6 ps      / +7.0 ps
clock slew at TT (limit 60 ps)              33.1 ps        35.0 ps
clock latency at SS                         273 ps         269 ps
port registers against the mean             19.7 ps        14.9 ps
static IR drop, VDD / VSS (estimate)        0.67% / 0.98%  1.04% / 0.87%
wire length                                 229,799 um     247,748 um
sustained / peak pixels per cycle           1.105 / 1.333  1.105 / 1.333
coverage, lines / branches                  99.4 / 98.2%   99.4 / 98.2%
mutants, all / control                      96.7 / 90%     96.7 / 90%
=========================================== ============== ==============

The SRAMs' share doubles because each half is counted at its abstract's
power and the specification's 3 mW, as every SRAM is (5.82 mW a half). The
worst static drop is on VDD, 7.29 mV at (44.25, 135.81) um, and on VSS,
6.07 mV at (44.42, 135.54) um, both at the dispatcher's column offset
registers under the north edge between lane 0's corner and the ring gap, not
at a half. Release 4.0's worst drops were 4.72 mV on VDD at lane 0 bank 1 and
6.86 mV on VSS at lane 3 bank 0, both at an SRAM (run r32). The floorplan estimate had put it on the halves (run r34).

Power by unit on the workload at TT, split by ``scripts/power_breakdown.py``
on this run's folder:

============ ============ ============
unit (mW)    release 4.0  release 5.0
============ ============ ============
lanes        1.98 to 2.04 2.02 to 2.08
loader       0.31         0.30
dispatcher   0.80         0.76
packer       0.36         0.37
ring         0.11         0.11
other        0.10         0.09
logic        9.72         9.80
============ ============ ============

Cell area by class (um2), by the same script:

========================= ============ ============
class                     release 4.0  release 5.0
========================= ============ ============
clock tree buffers        125.8        113.7
SRAM clock cells          2.3          0.1
clock gates               21.3         21.4
registers                 2,659.3      2,659.1
hold buffers              219.7        220.6
repair buffers            52.6         60.3
scan enable tree          40.0         40.0
port buffers              29.8         29.8
enable muxes              64.4         64.5
arithmetic                464.5        451.4
other combinational       1,028.2      1,013.7
spare cells               18.4         22.0
all, macros aside         4,726.5      4,697.0
========================= ============ ============

The bank clock buffers, merged onto the tree's leaf buffers, count as clock
tree buffers here. Hold buffers by cause are in run r34: 2,777 in all, 1,964
outside the port paths (target 2,100), none at the SRAM read registers and 4
at SRAM inputs.

Joining stage and SRAM inputs
-----------------------------

A lane's two banks are read into registers in its two channels, 26.7 um
apart, and the multipliers after them take both banks' samples into the
lane region. ``scripts/report_join_paths.tcl`` times the routed database on
the sign-off's own parasitics, one corner a session (``JOIN_CORNER``,
``JOIN_DATABASE=build/m32/pnr/final.odb``, ``JOIN_SPEF`` the sign-off's
``parasitics/CORNER.spef``), in the functional mode:

====== ================================== ================================== ==================================
lane   setup from the read registers,     hold at the SRAM inputs,           worst endpoint of each
       SS / TT / FF (ps)                  SS / TT / FF (ps)
====== ================================== ================================== ==================================
0      +26.9 / +294.3 / +434.4            +85.3 / +41.5 / +16.1              ``i2_prod_top_y_q[16]``,
                                                                             bank 0 high half ``wd_in[21]``
1      +30.9 / +297.7 / +438.1            +83.6 / +38.6 / +11.8              ``i2_prod_top_x_q[16]``,
                                                                             bank 0 high half ``wd_in``
2      +32.7 / +290.8 / +427.0            +84.7 / +44.4 / +20.9              ``i2_prod_top_x_q[16]``,
                                                                             bank 1 high half ``wd_in[15]``
3      +34.3 / +298.6 / +437.9            +81.3 / +39.0 / +14.7              ``i2_prod_top_y_q[15]``,
                                                                             bank 0 low half ``wd_in``
====== ================================== ================================== ==================================

The read cycle's worst path ends at the I2 products in every lane and sets
the block's setup slack (sign-off +27.3 ps, this script +26.9 ps with the
flow's libraries). Every SRAM input keeps at least 11.8 ps of hold at FF
beyond the macro's own hold time.

Project checks
--------------

``make m32-checks`` passed on the same layout: scan shift through nine
chains, the layout targets (release 4.0's die and core, utilization 56.68%
by the check's own count, SLVT 7.7%, 0 RVT cells, signals on M2 to M7, 16
``fakeram7_256x32`` for four lanes), the slice report (92 groups), the
four-state check, the floorplan check (16 halves at their sites and
orientations, the channel rows, both supplies reaching every half), hold
buffers (1,964 outside the port paths), port register skew (+17.9 ps at SS,
+13.3 ps at TT, +10.5 ps at FF) and the routed netlist proved equal to the
release 5.0 RTL with the sixteen SRAMs compared at their pins.

What was not run
----------------

* The planted faults run only with the release bars (run r36).
* No SS hold figure of the SRAM read paths was taken beyond the sign-off's,
  which times hold at every corner.
