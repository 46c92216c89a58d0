Project checks
==============

The sign-off command judges function, timing, layout and the decks, but it
does not shift the scan chains, measure the floorplan targets or look for
unknown control outputs. We cover these with three short checks of our own.
Each reads a build result, changes nothing in it and writes only under
``build/checks/``. They run on two cores (``CHECKS_CORES`` and
``BENCH_CORES``, 0 and 1 by default), and ``make checks`` runs all three.

========================== ============================================== ====================== =======
check                      holds                                          make target            time
========================== ============================================== ====================== =======
scan shift                 every chain of a layout netlist shifts a       ``checks-scan``        3 s
                           pattern without a wrong or unknown bit
layout targets             utilization, aspect ratio, Vt mix, routing     ``checks-targets``     2 s
                           layers, slice placement and SRAM count
four-state check           no control output unknown after reset          ``bench-xcheck``       1 s
========================== ============================================== ====================== =======

The times are for the five-lane placed design, with the cell models already
built.

Scan shift
----------

The check first traces the chains in the netlist, so that nothing about them
is written into the testbench. From each ``scan_in[k]`` it follows the shift
path through ``SI`` pins, buffers and inverters to ``scan_out[k]``. It fails
on any of these:

- a shift path that forks, stops at another cell or ends on another port
- a chain with registers of more than one clock, or of a clock other than
  the chain's (``clk_core`` for chains 0 to 7, ``clk_ring`` for chain 8)
- a register that is reached twice, or a scan register in no chain
- a clock gate whose test enable is not driven from ``scan_en`` through
  buffers and an even number of inverters (timing repair puts inverter
  pairs on the timed scan enable of releases 2.1 to 5.1). A netlist with
  one inverter added in front of a gate's test enable fails with
  ``test enable comes from 'scan_en inverted'`` (run r38).

Every ``SDFH`` stage gives ``QN``, so it inverts. The trace writes each
chain's clock, length and inversion parity into a package for the testbench
(``checks/scan_shift_tb.sv``).

The testbench drives ``scan_en`` at 1 and both resets released, with
``clk_core`` at 10 ns and ``clk_ring`` at 20 ns, and shifts all nine chains at
once from an unknown start. Each chain gets a pseudo-random pattern (a 31-bit
LFSR) of twice its length. At every falling edge of its clock the output is
compared with the bit sent one chain length earlier, complemented if the
parity is odd. An unknown bit counts as a mismatch. A chain passes when all of
its pattern has come out and no bit differed.

The netlist runs with the kit's cell models and ``tb/fakeram_256x64.v``. The
kit has Verilog for the RVT cells only, so a run-time copy under
``build/checks/cells/`` renames it for LVT and SLVT.

::

    make checks-scan                            # build/pnr/5_place.v
    make checks-scan NETLIST=build/pnr/final.v

It was seen to fail on two copies of the placed netlist:

- The input of one ``scan_en`` tree buffer (``scan_en_tree_0_37``, 18 loads)
  tied to 0, so that those registers capture instead of shifting:
  ``chain 1 ... 2180 bits checked 1078 mismatches`` and ``SCAN FAIL: 1 of 9
  chains``.
- The test enable of the clock gate ``g_lane[0].u_lane.u_gate_i2.u_icg`` tied
  to 0. The trace stops with ``clock gate ... test enable comes from '', not
  scan_en``. The simulation alone, on the chains of the good netlist, gives
  ``scan_out`` unknown on chain 0 and 2182 mismatches.

Layout targets
--------------

The check reads a DEF (or a database of the place and route tool) with the
kit's LEF. It prints one line for each target and fails if any line fails.

==================== ===================================================================
target               rule
==================== ===================================================================
``utilization``      cells, taps and macros over the core area, 56% within 1 point
``aspect_ratio``     the longer core side over the shorter, 1.0 to 1.5
``slvt_share``       SLVT cells at most 35% of the cells, taps and fill aside
``rvt_cells``        no RVT cell besides taps and fill
``routing_layers``   no signal wire, via or pin above M7
``sram_count``       exactly ``2 x LANES`` ``fakeram_256x64`` and no other macro
``slice_placement``  the slice report passes for every lane and group
==================== ===================================================================

The outline is derived once from 56% and then frozen, so later utilization
moves only with the cells that the clock tree, timing repair and hold repair
add. We allow 1 point, the margin of the floorplan settings. A point is
233 um2, about 4% of the placed cell area. The rounding of the core to whole
rows accounts for at most 0.2 point. Above 57% the design has outgrown an
outline that must not grow, and below 55% the die is larger than the cost
allows.

A placed layout has no signal wires. The routing line then checks only the
pins and says that the wires were not checked. For a routed layout set
``LAYOUT_ROUTED=1``, and a layout without wires then fails. The slice report
compares the layout with the sites that the slice stage wrote
(``CHECKS_SLICE_SITES``, by default ``build/pnr/slice_sites.tsv``), within two
rows and in bit order as the floorplan notes state.

::

    make checks-targets                          # build/pnr/5_place.def
    make checks-targets LAYOUT=build/pnr/final.def LAYOUT_ROUTED=1

It was seen to fail on a copy of the placed DEF with the top 100 rows, the
lane 4 bank 1 SRAM and its connections removed, 12,000 LVT cells made SLVT,
one inverter made RVT, one ``a_pos_x_q`` register moved 37 rows, and an M8
segment added to one net:

::

    FAIL utilization      66.39% (cells 5815, taps 86, macros 6320 um2 over a core of 18408 um2), target 56.0% within 1.0 point
    FAIL aspect_ratio     1.767 (core 180.36 x 102.06 um), allowed 1.0 to 1.5
    FAIL slvt_share       46.2% (15921 of 34463 cells, taps and fill aside), at most 35%
    FAIL rvt_cells        1 RVT cells besides taps and fill INVx1_ASAP7_75t_R
    FAIL routing_layers   1 routed signal nets, 1 wire and via shapes and 0 pin shapes above M7
    FAIL sram_count       9 fakeram_256x64 for 5 lanes, 0 other macros
    FAIL slice_placement  1 slice groups fail, see build/checks/bad/run3/targets/slice.rpt

The unchanged placed DEF with ``LAYOUT_ROUTED=1`` fails ``routing_layers``.

A later layout inside the frozen outline (release 2.0) sets
``CHECKS_OUTLINE`` to the DEF whose die and core it must keep. The line
``utilization`` is then replaced by ``outline``, which compares the die
area and the extent of the rows with that DEF, and utilization is reported
on an ``INFO`` line, since it falls with the cell area. It was seen to fail
on a copy of the release 1.2 DEF whose die was 0.68 um narrower::

    FAIL outline          die 0.0 0.0 184.68 138.51 and core 2.16 2.16 182.52 136.35 um, /tmp/bad_outline.def has die 0.0 0.0 184.0 138.51 and core 2.16 2.16 182.52 136.35

Four-state check
----------------

``bench-xcheck`` in ``bench/bench.mk`` runs the testbench's fill run for one
frame in the four-state simulator, from unknown registers, with the rule
given in the Sancerre-FXE verification notes (section Four-state check and
other lane counts). It builds a run-time copy of the clock-gate model.

::

    make bench-xcheck BENCH_BUILD=build/checks/xcheck

It was seen to fail on a copy of the RTL under ``build/checks/`` in which the
tile loader's ``staged_valid_q`` has no reset:
``ERROR at 459.500 ns, core cycle 460: unknown control output: tile_tready x``.
A copy in which the ring node's ``ready_q`` (``config_ready``) has no reset
still passes, because the core leaves ``tile_tready`` low until the ring has
answered, and the answer sets ``ready_q``. The check sees only the ports.

Results
-------

On the routed design of the closure run r13 (commit ``f53ec13``,
``build/pnr/final.v`` and ``final.def``):

==================== ==============================================================
check                result
==================== ==============================================================
scan shift           pass, 8 chains of 1,090 and 1,091 registers on ``clk_core``
                     and 107 on ``clk_ring``, chain 1 non-inverting, 17,668 bits
                     checked
utilization          pass, 55.26% (6,263 + 89 + 7,022 um2 over 24,203 um2)
aspect ratio         pass, 1.344 (180.36 x 134.19 um)
SLVT share           pass, 6.5% (2,537 of 38,904 cells)
RVT cells            pass, none besides taps and fill
routing layers       pass, 41,837 routed signal nets, nothing above M7
SRAM count           pass, 10 for five lanes
slice placement      pass, 95 groups
four-state check     pass
==================== ==============================================================

The same checks run on the release 1.1 ECO layout (``make eco-checks``,
part of ``make signoff``), with the slice sites of release 1.0 and those of
the ECO together, and the four-state check on the patched sources with the
patched testbench. ``make eco-checks`` also runs the floorplan check on the
ECO placement and the equivalence of the routed ECO netlist with the patched
RTL. On the ECO layout of the release run r18 (commit ``bbabbfb``):

==================== ==============================================================
check                result
==================== ==============================================================
scan shift           pass, 8 chains of 1,092 to 1,096 registers on ``clk_core``
                     (the 21 spare flops and five ``w_edge_q`` among them) and
                     107 on ``clk_ring``
utilization          pass, 55.36% (6,286 + 89 + 7,022 um2 over 24,203 um2)
aspect ratio         pass, 1.344
SLVT share           pass, 6.5% (2,537 of 39,118 cells)
RVT cells            pass, none besides taps and fill
routing layers       pass, 41,946 routed signal nets, nothing above M7
SRAM count           pass, 10 for five lanes
slice placement      pass, 95 groups, the five W groups with 63 sites each
four-state check     pass
floorplan check      pass, on ``e3_placement.def``
==================== ==============================================================

On the release 1.2 ECO layout the same checks run with ``make eco2-checks``
(part of ``make signoff``). No cell moved, so the slice sites are those of
release 1.1. The floorplan check reads a copy of the final DEF without wires
and fill (``placement.def``), because release 1.2 keeps the fill of release
1.1. The equivalence of the routed netlist with the twice-patched RTL runs
with the release 1.2 synthesis stages as hints, their register ladder renamed
to the netlist's flops (run r22, ``tools/README.rst``, Equivalence), and the
whole reset-value frame runs on the RTL (``make eco2-default-frame``). In run
r20 (commit ``16241c5``, where the equivalence still ran without hints):

==================== ==============================================================
check                result
==================== ==============================================================
scan shift           pass, the chains of release 1.1 (1,092 to 1,096 registers on
                     ``clk_core``, 107 on ``clk_ring``)
utilization          pass, 55.36%
slice placement      pass, 95 groups
routing layers       pass, 41,952 routed signal nets, nothing above M7
four-state check     pass
floorplan check      pass, on ``placement.def``, 55.36%
equivalence          pass, against the twice-patched RTL
whole default frame  pass, 27.9 s of simulation
==================== ==============================================================

On the release 2.0 layout the same checks run with ``make lp-checks``
(part of ``make signoff``), with the slice sites that the release 2.0 slice
stage wrote, the die and core held to the routed release 1.2 DEF, the
four-state check on the release 2.0 sources, the floorplan check on the
placed DEF, the hold buffers by cause (``scripts/report_hold_buffers.tcl``),
which fails above the target of run r24 (1,900 outside the port paths) or
on a buffer it cannot trace, and the equivalence of the routed netlist with
the release 2.0 RTL. In run r26 (commit ``d8d24c2``):

==================== ==============================================================
check                result
==================== ==============================================================
scan shift           pass, 7 chains of 1,094 and one of 1,095 registers on
                     ``clk_core``, 107 on ``clk_ring``
outline              pass, die and core of release 1.2; utilization 54.03%
                     (5,965 + 89 + 7,022 um2 over 24,203 um2) reported
aspect ratio         pass, 1.344
SLVT share           pass, 4.3% (1,518 of 35,656 cells)
RVT cells            pass, none besides taps and fill
routing layers       pass, 38,543 routed signal nets, nothing above M7
SRAM count           pass, 10 for five lanes
slice placement      pass, 95 groups
four-state check     pass
floorplan check      pass, on ``5_place.def``
hold buffers         pass, 2,542 traced, 1,654 outside the port paths
equivalence          pass, against the release 2.0 RTL
==================== ==============================================================

On the release 3.0 layout ``make hs-checks`` (part of ``make signoff``) runs
the checks of release 2.0 on the release 3.0 sources and layout, with the
hold buffer ceiling of 2,700 outside the port paths (the trials of run r28
needed 2,279 to 2,637), and one more check. ``make hs-port-skew``
(``scripts/report_port_skew.tcl``) traces the registers behind every data
port, inputs forward and outputs backward through logic, leaving out
clocks, resets, scan ports and clock gates, and compares each one's early
and late clock arrival with the mean over all registers of its clock, on the
routed database with its own extraction, at SS, TT and FF. It fails where
any arrival is more than 30 ps off, which meets the sign-off's clock check at
0.833 ns whether that takes 5% of the period or 30 ps. It passed release 2.0
at 30 ps (8.9 ps at SS) and failed it at 5 ps (228 arrivals over).

The floorplan check now follows inverters as well as buffers from a chain's
last register to its scan-out port, because the placement repair of release
3.0 put an inverter pair there on three chains. It still fails when the port
is cut from the chain (a copy of the release 3.0 placement with the port's
driver taken off its net).

Results on the release 3.0 layout (run r29):

==================== ==============================================================
check                result
==================== ==============================================================
scan shift           pass, 9 chains: 1,144 or 1,145 registers on each of 8
                     ``clk_core`` chains, 107 on ``clk_ring``
outline              pass, die and core of release 1.2; utilization 55.16%
                     (6,238 + 89 + 7,022 um2 over 24,203 um2) reported
aspect ratio         pass, 1.344
SLVT share           pass, 4.8% (1,787 of 37,332 cells)
RVT cells            pass, none besides taps and fill
routing layers       pass, 40,372 routed signal nets, nothing above M7
SRAM count           pass, 10 for five lanes
slice placement      pass, 95 groups
four-state check     pass
floorplan check      pass, on ``5_place.def``
hold buffers         pass, 3,564 traced, 2,637 outside the port paths
port register skew   pass, 275 port registers on ``clk_core`` within 20.7 ps (SS),
                     15.2 ps (TT) and 12.2 ps (FF) of the mean, 6 on ``clk_ring``
                     within 1 ps
equivalence          pass, against the release 3.0 RTL
==================== ==============================================================

The hold buffer count was seen to fail on release 1.2 with a bound of
2,000 (2,266 outside the port paths) and on a copy of its DEF with one
port's driver cut from its net (four buffers that could not be traced),
run r23.

Not covered here: scan capture and test coverage (there is no pattern
generation) and timing in shift mode, which sign-off times.

Flat timing across a hierarchy is not one of these checks. The block is one
flat level with no hardened partition inside it, so the sign-off run already
times every path of it at every corner.

On the release 4.0 layout ``make l4-checks`` (part of ``make signoff``) runs
the checks of release 3.0 at four lanes, with two differences. The layout
target check takes the flow settings of release 4.0 (``CHECKS_SETUP``) and
holds the die and core to the outline that they freeze, reporting
utilization, since the die's ceiling sets the width. It failed on the first
routed layout while the settings did not yet freeze the outline (run r31).
The floorplan check reads the same settings (``FLOORPLAN_SETUP``). The
routed equivalence builds its reference at four lanes; with the five-lane
reference it ended inconclusive on an SRAM with no partner. The hold buffer
target is 2,100 outside the port paths, set from the first routed layout
(2,007, run r31).

Results on the release 4.0 layout (run r32):

==================== ==============================================================
check                result
==================== ==============================================================
scan shift           pass, 9 chains: 901 registers on each of 8 ``clk_core``
                     chains, 107 on ``clk_ring``
outline              pass, die 141.48 x 138.51 um and core 137.16 x 134.19 um as
                     frozen; utilization 56.66% (4,727 + 84 + 5,618 um2 over
                     18,406 um2) reported
aspect ratio         pass, 1.022
SLVT share           pass, 6.5% (1,782 of 27,507 cells)
RVT cells            pass, none besides taps and fill
routing layers       pass, 29,890 routed signal nets, nothing above M7
SRAM count           pass, 8 for four lanes
slice placement      pass, 76 groups
four-state check     pass
floorplan check      pass, on ``5_place.def``
hold buffers         pass, 2,654 traced, 1,938 outside the port paths
port register skew   pass, 275 port registers on ``clk_core`` within 20.4 ps (SS),
                     14.7 ps (TT) and 11.5 ps (FF) of the mean, 6 on ``clk_ring``
                     within 1 ps
equivalence          pass, against the release 4.0 RTL
==================== ==============================================================

On the release 5.0 layout ``make m32-checks`` (part of ``make signoff``)
runs the checks of release 4.0 on the half-width SRAMs, with the release
5.0 settings (``CHECKS_SETUP`` and ``CHECKS_SETTINGS``):

- scan shift, with the half model ``tb/fakeram7_256x32.v`` in place of the
  256 x 64 model (``CHECKS_SRAM_MODEL``)
- layout targets, with the die and core held to release 4.0's outline and
  utilization reported
- the four-state check on the release 5.0 sources
- the floorplan check on ``5_place.def``
- hold buffers by cause, against release 4.0's target of 2,100 outside the
  port paths
- port register skew at SS, TT and FF (``make m32-port-skew``)
- equivalence of the routed netlist with the release 5.0 RTL, in which the
  sixteen halves are compared at their pins, so their inputs are compare
  points

The layout target check now counts the SRAMs per lane from the settings'
``bank_columns`` and takes the macro name from the settings, so it wants
16 ``fakeram7_256x32`` for four lanes here and ``2 x LANES``
``fakeram_256x64`` for releases 1.0 to 4.0.

The floorplan check (``scripts/check_floorplan.tcl``) changes in these
tests. With the settings of releases 1.0 to 4.0 (``macro_site_grid`` 1,
``channel_row_min_width`` equal to the 14 um minimum) the site and row
tests are as before.

- ``macro_count`` takes the macros per lane from ``bank_columns``.
- ``macro_site`` holds every half to its site and orientation, and the
  site-grid test is skipped where the settings set ``macro_site_grid`` to 0
  (floorplan notes, Release 5.0).
- ``lane_fences`` takes a lane's fence as all its channel boxes and its
  region.
- ``row_width`` allows rows under 14 um only in the slice channels and
  their mouths (within a halo and a row of the macros), each at least
  ``channel_row_min_width`` wide and with a tap cell at both ends.
- ``sram_supply_VDD`` and ``sram_supply_VSS`` are new. The power grid check
  must find no part of the net cut off, and two or more M5 straps of the
  net must cross every SRAM.

``make m32-sram-model`` checks the half model in two short testbenches, the
model alone and two halves against one 256 x 64 model over random traffic,
and then runs the pair check once more with the kit's own model, which must
fail it (verification notes, Release 5.0). CI runs it.

Results on the release 5.0 layout (run r35):

==================== ==============================================================
check                result
==================== ==============================================================
scan shift           pass, 9 chains: 901 or 902 registers on each of 8
                     ``clk_core`` chains, 107 on ``clk_ring``
outline              pass, die 141.48 x 138.51 um and core 137.16 x 134.19 um,
                     release 4.0's; utilization 56.68% (4,693 + 123 + 5,618 um2
                     over 18,406 um2) reported
aspect ratio         pass, 1.022
SLVT share           pass, 7.7% (2,125 of 27,653 cells)
RVT cells            pass, none besides taps and fill
routing layers       pass, 29,959 routed signal nets, nothing above M7
SRAM count           pass, 16 ``fakeram7_256x32`` for four lanes
slice placement      pass, 92 groups
four-state check     pass
floorplan check      pass, on ``5_place.def``: 16 halves on their sites and
                     orientations for 4 pair sites, 1,312 channel rows of at
                     least 5 um with taps at both ends, both supplies connected
                     with two or more M5 straps of each net over all 16 halves
hold buffers         pass, 2,777 traced, 1,964 outside the port paths
port register skew   pass, 275 port registers on ``clk_core`` within 17.9 ps (SS),
                     13.3 ps (TT) and 10.5 ps (FF) of the mean, 6 on ``clk_ring``
                     within 1 ps
equivalence          pass, against the release 5.0 RTL, with the 16 halves'
                     inputs compared
==================== ==============================================================
