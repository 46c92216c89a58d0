# Sancerre-FXE

Sancerre-FXE is the motion-vector frame extrapolation engine of the headset
display SoC. For every output pixel it searches backwards through a
quarter-resolution motion field for the source pixel whose scaled motion lands
on it, flags disoccluded pixels and fills them from the farthest sample, and
streams source coordinates to the color warp unit. It is one flat ASAP7 block,
`fxe`, clocked at 1.0 GHz, with five search lanes and ten `fakeram_256x64`
SRAMs. From release 1.1, bit 15 of each result is the edge flag, set when the
clamp range and not the search gave the position. From release 1.2 the phase
field of the configuration ring resets to 0, so a frame run before the host
programs the ring is shown unextrapolated. Release 2.0 is a new layout of
the release 1.2 function, with the pins and outline of release 1.2 and clock
gates on the packer's beat buffer and the dispatcher's constant copies, and
draws 12.48 mW of logic power on 5,965 um2 of cells, against 16.44 mW and
6,286 um2. Release 3.0 is the 1.2 GHz grade of the release 2.0 function: a
new layout at 0.833 ns with a rebalanced search loop, in the same pins and
outline, so the SoC top can take either grade into the same hole. It draws
16.13 mW of logic power at 1.2 GHz on 6,238 um2 of cells. Release 4.0 is
the four-lane part: the release 2.0 function at four lanes and eight SRAMs,
at 1.0 GHz, in an outline of its own of 141.48 x 138.51 um (19,596 um2,
23.4% less die than the five-lane parts), with 1.10 pixels a cycle
sustained, 9.72 mW of logic power and 4,727 um2 of cells.

| five lanes (release 3.0) | four lanes (release 4.0), same scale |
|---|---|
| ![fxe, five lanes, routed](doc/images/fxe_routed.png) | ![fxe, four lanes, routed](doc/images/fxe_l4_routed.png) |

Three lane SRAM pairs stand along the north edge and two along the south, each
pair facing its slice channel, with the lanes' pipeline registers in
bit-ordered columns and the loader, dispatcher and packer in the middle band.
Release 1.0 gave **SIGNOFF PASS** inside the frozen outline with the release
bars (run r15), and release 1.1 did too (run r18). Release 1.1 is an ECO on
that routed database: five new flops, 19 gates, 27 delay buffers and a field
of 168 spare cells, with no release 1.0 cell moved (picture in
`doc/eco.rst`). Release 1.2 is a metal-only ECO on the routed release 1.1
database: six spare cells of that field rewired on M1 to M5, no cell added,
removed, moved or resized, 16 nets rerouted. Releases 2.0 and 3.0 are laid
out anew from synthesis inside the release 1.2 outline (the left picture is
release 3.0). Release 4.0 puts its four lane pairs in the corners of its own
outline, with the lane regions, loader, dispatcher and packer in the band
between them, and keeps release 1.2's pins in their order along each edge
(right picture). The five levels, `fxe` (1.0), `fxe_eco1` (1.1), `fxe_eco2`
(1.2), `fxe_lp` (2.0) and `fxe_hs` (3.0), give **SIGNOFF PASS** in one
`make signoff` from a clean checkout (run r30), and the project's own checks,
the equivalence of each routed netlist with its RTL and the timing models'
check against flat timing pass on the same layouts. Release 4.0's level,
`fxe_l4`, gives **SIGNOFF PASS** with its checks (run r32), and all six
levels pass in one `make signoff` from a clean checkout with the release
bars on `fxe_l4` (run r33).

## Targets

Release 1.0 figures come from the release run r15 on commit `85b797d`,
release 1.1 figures from the whole run r17 on commit `2fc2a15`, which the
release run r18 on commit `bbabbfb` repeated exactly, and release 1.2 figures
from the whole run r20 on commit `16241c5` (all recorded in
`runs/signoff.csv`), which the release run r21 on commit `6a9fc9e`
repeated, and release 2.0 figures from the whole run r26 on commit
`d8d24c2`, which the release run r27 on commit `0e88964` repeated, and
release 3.0 figures from the whole run r29 on commit `9cd6776`, which the
release run r30 on commit `4a06bc3` repeated, and release 4.0 figures from
the whole run r32 on commit `4086920`, which the release run r33 on commit
`3ec5ef2` repeated, the project's checks on those
layouts, and the testbench.

| target | limit | release 1.0 (r15) | release 1.1 (r17) | release 1.2 (r20) | release 2.0 (r26) | release 3.0 (r29) | release 4.0 (r32) |
|---|---|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns | +29.5 ps worst slack, both modes | +29.7 ps | +29.7 ps | +27.4 ps (shift +846.7 ps) | 0.833 ns: +28.1 ps (shift +846.1 ps) | +31.5 ps (shift +797.3 ps) |
| hold at FF | >= 0 | +7.2 ps (SS +18.9 ps, TT +14.2 ps) | +7.2 ps (SS +18.9 ps, TT +14.2 ps) | +7.2 ps (SS +18.9 ps, TT +14.2 ps) | +6.1 ps (SS +24.6 ps, TT +13.0 ps) | +6.7 ps (SS +22.8 ps, TT +12.9 ps) | +7.6 ps (SS +25.3 ps, TT +14.5 ps) |
| port registers against the mean clock arrival | 50 ps | 14.6 ps | 14.6 ps | 14.6 ps | 18.7 ps | 23.8 ps (sign-off's bound 41.7 ps; project's check 30 ps) | 19.7 ps, scan chain ends included (release 4.0 keeps 30 ps; project's check 20.4 ps) |
| clock slew at TT | 60 ps | 33.7 ps (latency 284 ps at SS) | 37.2 ps (latency 284 ps at SS) | 37.2 ps (latency 284 ps at SS) | 34.5 ps (latency 285 ps at SS) | 32.8 ps (latency 287.5 ps at SS) | 33.1 ps (latency 273 ps at SS) |
| sustained throughput | >= 1.0 pixel per cycle | 1.257 | 1.257 | 1.257 | 1.257 | 1.257 (1.51 Gpixel/s) | 1.105 (1.10 Gpixel/s) |
| peak throughput (96 cycles) | >= 1.33 pixel per cycle | 1.667 | 1.667 | 1.667 | 1.667 | 1.667 | 1.333 |
| utilization of the frozen outline | 56% at RTL freeze | 55.3% routed | 55.4% routed | 55.4% routed | 54.0% routed, reported (review Q1) | 55.2% routed, reported | 56.7% routed, the die's ceiling holding it over 56% (run r31) |
| die area (frozen outline) | <= 25,581 um2 | 25,580 um2 (184.68 x 138.51 um) | 25,580 um2, the same outline, held by the frozen check | 25,580 um2, held by the frozen check | 25,580 um2, release 1.2's die and core, held by the frozen check | 25,580 um2, release 1.2's die and core, held by the frozen check | 19,596 um2 (141.48 x 138.51 um), an outline of its own, ceiling 19,600 um2 |
| aspect ratio | 1 to 1.5 | 1.344 (core 180.36 x 134.19 um) | 1.344 | 1.344 | 1.344 | 1.344 | 1.022 (core 137.16 x 134.19 um) |
| SLVT share | <= 35% of cells | 6.5% | 6.5% | 6.5% | 4.3% | 4.8% | 6.5% |
| static IR drop (3 mW per SRAM) | <= 2% per rail | 0.98% (estimate, abstract SRAM) | 0.98% (estimate) | 0.98% (estimate) | 0.98% (estimate) | 1.07% VSS, 0.92% VDD (estimate) | 0.98% VSS, 0.67% VDD (estimate) |
| routing | signals on M1 to M7 | M2 to M7, 0 router and 0 deck violations | M2 to M7, 0 and 0 | M2 to M7, 0 and 0; the change on M2 to M5 only | M2 to M7, 0 and 0 | M2 to M7, 0 and 0 | M2 to M7, 0 and 0 |
| slice placement | every scripted flop within 2 rows, in bit order | held, 95 register groups | held, 95 groups with the five new W-stage sites | held, no cell moved | held, 95 groups, `w_edge_q` in its W column | held, 95 groups | held, 76 groups |
| scan | 8 chains on `clk_core`, 1 on `clk_ring` | 9 chains shift in simulation of the routed netlist | 9 chains shift, spare flops in them | 9 chains shift, the same chains | 9 chains shift, spare flops in them | 9 chains shift, spare flops in them | 9 chains shift, spare flops in them |
| coverage | 90% of lines and branches | 99.4% lines, 99.3% branches | 99.4%, 99.3% | 99.4%, 99.3% | 99.4%, 99.3% | 99.4%, 99.3% | 99.4%, 98.2% (the packer's two-beat arms, unreachable at four lanes) |
| mutants | 85% of 30, 70% of 20 control | 100%, 85% (17 of 20) | 100%, 90% (18 of 20) | 100%, 90% (18 of 20) | 100%, 90% (18 of 20) | 100%, 85% (17 of 20) | 96.7% (29 of 30), 90% (18 of 20) |
| cells | about 50,000 (estimate) | 38,914 placed (2,965 hold buffers), 32,186 synthesized | 39,128 placed (2,992 hold buffers) | 39,128 placed, the same cells | 35,656 placed (2,542 hold buffers, 1,654 outside port paths), 28,921 synthesized | 37,332 placed (3,564 hold buffers, 2,637 outside port paths), 29,683 synthesized | 27,507 placed (2,654 hold buffers, 1,938 outside port paths), 21,720 synthesized |
| power at TT on the workload | | 74.6 mW (estimate): SRAMs 58.2, logic 16.4 (clock 4.4, sequential 9.0, combinational 3.0) | 74.7 mW (estimate): SRAMs 58.2, logic 16.4 | 74.7 mW (estimate): SRAMs 58.2, logic 16.4 | 70.7 mW (estimate): SRAMs 58.2, logic 12.48 (clock 3.48, sequential 6.18, combinational 2.82) | 79.7 mW (estimate) at 1.2 GHz: SRAMs 63.6, logic 16.13 (clock 4.93, sequential 7.55, combinational 3.65) | 56.3 mW (estimate): SRAMs 46.6, logic 9.72 (clock 3.00, sequential 4.95, combinational 1.77) |
| equivalence, routed netlist against the RTL | proved | proved with `golden_x: free` | proved against the patched RTL | proved against the twice-patched RTL | proved against the gated RTL | proved against the release 3.0 RTL | proved against the release 4.0 RTL |
| ECO: release 1.0 cells moved or resized | 0 | | 0 and 0 | | | | |
| ECO: cells added and removed | at most 300 and 20 | | 219 and 5 | | | | |
| ECO: nets rerouted | at most 500 | | 249 | | | | |
| ECO 1.2: cells added, removed, moved or resized, fill included | 0 | | | 0, 0, 0 and 0 | | | |
| ECO 1.2: nets rerouted | at most 100 | | | 16 | | | |
| ECO 1.2: wires and vias from V5 up | unchanged | | | unchanged, held by the frozen check | | | |
| 2.0: logic power at TT on the workload | at most 14.0 mW | | | 16.44 mW | 12.48 mW | | |
| 2.0: standard-cell area, spares included | at most 6,000 um2 | | | 6,286 um2 | 5,965.1 um2 | | |
| 2.0: pins, pin order, die and core | those of release 1.2 | | | | held by the frozen check | held by the frozen check | pin order held by the frozen check, outline of its own |
| 3.0: logic power at TT on the workload, run at 0.833 ns | at most 16.8 mW | | | | 12.48 mW at 1.0 GHz | 16.13 mW | |
| 3.0: standard-cell area, spares included | at most 6,300 um2 | | | 6,286 um2 | 5,965.1 um2 | 6,238.1 um2 | |
| 4.0: logic power at TT on the workload | at most 11.5 mW | | | | 12.48 mW, five lanes | | 9.72 mW (trial 9.76 mW, run r31) |
| 4.0: standard-cell area, spares included | at most 4,800 um2 | | | | 5,965.1 um2, five lanes | | 4,726.5 um2 |
| 4.0: die area | at most 19,600 um2 | 25,580 um2 | | | | | 19,596.4 um2 |
| 4.0: pin edge and order | those of release 1.2 | | | | | | held by the frozen check (`pin_order`) |

The power figure is an estimate, and it counts the SRAMs twice. Of the
74.6 mW in the sign-off report of run r15, 58.2 mW is the ten SRAMs. Each is
counted as its abstract Liberty view's power on the workload (2.8 mW) plus the
3 mW that the specification gives for an SRAM at full load, which the
sign-off configuration adds to every SRAM instance. The logic draws 16.4 mW:
4.4 mW in the clock network, 9.0 mW in sequential cells and 3.0 mW in
combinational cells. The IR drop check loads each SRAM with the same 5.8 mW,
so the drop figures overstate the SRAMs' share as well. Release 1.1 adds
0.05 mW of logic, and release 1.2 nothing that shows at 0.01 mW. Release 2.0
draws 12.48 mW of logic, so the block's 70.7 mW follows the logic with the
same SRAM share (run r26). Release 3.0 runs the workload at 0.833 ns, where
the SRAMs' share is 63.6 mW and the logic 16.13 mW, 13.4 pJ a cycle against
release 2.0's 12.5 pJ (run r29).

The ECO targets are the goals of `signoff/fxe_eco1.toml` and
`signoff/fxe_eco2.toml`, each set from the plan of its change before its
first ECO run (`doc/eco.rst`, Sign-off). The release 2.0 goals are those of
the locked `signoff/fxe_lp.limits.toml`, and the release 3.0 limits and
goals those of the locked `signoff/fxe_hs.limits.toml`, and the release 4.0
ones those of the locked `signoff/fxe_l4.limits.toml`. Release 4.0 draws
46.6 mW of its 56.3 mW estimate in its eight SRAMs, counted as for the
other releases (run r32).

## What is closed and what is open

Closed:

- Specification, interface specification (with the outcome wherever requests
  meet on one register or resource) and design review table (`doc/`),
  reference model with hand-worked tests, and the testbench's cases.
- RTL at five lanes (legal at 3 to 5), **frozen as of commit `24178c4`**; from
  then on an RTL change needs a reason from a report, a review or a failing
  test. The one change since, two constructs that left an x in the
  equivalence reference, is recorded in run r10. The edge flag of release
  1.1 and the phase reset value of release 1.2 reach the RTL only as patches
  (`eco/rtl.patch`, `eco/eco2_rtl.patch`).
- Outline frozen at 56% of the routed design: core 180.36 x 134.19 um, die
  184.68 x 138.51 um, held by the locked die-area goal.
- Self-checking testbench of twelve runs with sixteen tests, the throughput
  figures and a cover for each directed case.
- Constraints for the `func` and `shift` modes.
- The layout from floorplan to GDS: power grid, scan insertion and stitching,
  slice placement, placement, clock trees with the banks clocked ahead of
  their write registers (`doc/clocking.rst`), routing, an ECO stage on the
  routed database (`doc/eco.rst`), fill and the GDS merge.
- The whole sign-off with SIGNOFF PASS from a clean checkout (r13), the
  project's own checks (scan shift through every chain, the layout targets,
  the four-state check) and the routed netlist's equivalence with
  `golden_x: free`.
- Hand-off views for the SoC top (`make views`): abstract LEF, Liberty at SS,
  TT and FF (one session a corner), netlist, SPEF, the SDC of both modes,
  GDS, the slice-placement report and a manifest, each read back, and the
  models checked against flat timing of the routed netlist at every corner;
  integration notes in `doc/integration.rst`.
- The review of the landed design (L1 to L5 in `doc/design_review.rst`).
- Release 1.1, the edge flag as an ECO on the routed release 1.0 database:
  - Specification and interface specification of the edge flag with its
    boundary cases, the model and its hand-worked tests, the cases and the
    testbench, each as a patch in `eco/` that make applies to a copy of the
    frozen sources. The directed `edge_flag` case has 27 covers, all hit
    (`doc/verification.rst`).
  - The ECO stages (`flow/eco1/`, `doc/eco.rst`): a register-by-register
    netlist comparison that found the five new and five changed registers
    of the plan, the copied cones, slice sites of the ECO's own, scan links,
    a spare field of 21 clusters in every channel, lane region and the
    middle band (6.9 spares per 1,000 um2 of core, every core point within
    53 um of a spare of each kind), hold repair on the change's endpoints only, incremental
    route, fill and GDS.
  - The release 1.0 database rebuilds from the frozen sources with run r15's
    `final.def` digest, and `fxe` still gives SIGNOFF PASS on it (r17).
  - `fxe_eco1` gives SIGNOFF PASS with its `[frozen]` table and goals (r17),
    the project's checks and the floorplan check pass on the ECO layout, and
    the routed netlist is proved equal to the patched RTL.
  - Views from the ECO layout with the model check passing at every corner
    (within 3.5 ps, r17); what changed at the ports is in the integration
    notes.
  - E1 to E5 of the review of the change in `doc/design_review.rst`.
- Release 1.2, the phase reset value 0 as a metal-only ECO on the spare
  cells of release 1.1:
  - Interface specification and specification with the new reset value and
    what a host sees after each reset; the model, its hand-worked tests, the
    cases and the testbench as patches in `eco/` applied after release
    1.1's. Four directed tests with covers: the reset-value frame after a
    ring reset and a core reset with nothing programmed, the segment shifted
    out after a ring reset bit by bit, the reset cases with the new default,
    and a programmed phase of 192 against the model (`doc/verification.rst`).
  - The ECO stages (`flow/eco2/`, `doc/eco.rst`): a comparison that pairs
    registers by RTL name and finds the four changed registers and none
    added or lost, each patch derived as old D and not an existing reset
    net, mapped onto free spares nearest first, taps only on nets whose
    wires lie on M1 to M5, the 16 rewired nets routed on M2 to M5. No cell is
    added, removed, moved or resized, fill included.
  - Releases 1.0 and 1.1 rebuild with the `final.def` digests of runs r15
    and r17, and `fxe`, `fxe_eco1` and `fxe_eco2` give SIGNOFF PASS in one
    run with the project's checks and the routed equivalences (r20), and from
    a clean checkout with the release bars on `fxe_eco2` (r21, and again in
    r22).
  - The routed equivalence of release 1.2 runs with the release 1.2
    synthesis stages as pairing hints, their register ladder renamed to the
    routed netlist's flops of the same RTL registers. Without hints the
    search had proved in r20 and r21 but ended undecided from another clean
    checkout; here it proves only at four threads or more. With the hints it
    proved from clean checkouts at two, four and eight threads (run r22).
  - Views from the release 1.2 layout with the model check passing at every
    corner (within 3.5 ps, r21); nothing changes at the pins, and what a
    host sees of the new reset value is in the integration notes.
  - Release 1.2's own spare list (`eco/eco2_spare_cells.tsv`), each used
    spare marked with its register, held by `[[rebuilt]]`. Free spares left:

    | kind | free | band | channels | gap | lane regions |
    |---|---|---|---|---|---|
    | AO22 | 19 | 7 | 5 | 2 | 5 |
    | INV | 19 | 7 | 5 | 2 | 5 |
    | NOR2 | 19 | 7 | 5 | 2 | 5 |
    | NAND2 | 21 | 9 | 5 | 2 | 5 |
    | BUF | 21 | 9 | 5 | 2 | 5 |
    | flop | 21 | 9 | 5 | 2 | 5 |

    Clusters 15 and 16 in the band, next to the configuration registers,
    each keep their flop, NAND2 and BUF.
  - P1 to P4 of the review of the change in `doc/design_review.rst`.
- Release 2.0, power and area recovery as a new layout of the release 1.2
  function:
  - Run r23 breaks release 1.2 down by class, unit, register group and
    clock gate, hold buffers by cause and area by class, with the saving
    expected of each change, before the first layout run
    (`scripts/power_breakdown.py`, `scripts/report_hold_buffers.tcl`).
  - The release 2.0 RTL is release 1.2's with `eco/lp_rtl.patch`: one clock
    gate per beat-buffer entry, enabled by its write strobe, and one per lane
    for the 600 constant copies, enabled by `consts_load`. Six assertions in
    the RTL check the new gates, and `make lp-assertions` shows each firing
    on its own broken enable. The locked testbench passes its twelve runs on
    it, with coverage 99.4% and 99.3% and mutants 30 of 30 and 18 of 20.
  - Synthesis at high effort with a script of its own, and a layout flow of
    its own (`flow/lp/`): the outline and pins read from release 1.2, the
    spare field placed from the start (list in `flow/lp/spare_cells.tsv`),
    the write broadcast buffered at the channel mouths (cells moved over
    10 um by the legalizer from 138 to 12), each gated subtree balanced
    against its neighbours, a bank clock trim that brings the two banks of
    run r12 within the read limit, 5 ps of hold margin on global routes, and
    a recovery stage after the routed round (runs r24, r25).
  - Hold buffers outside the port paths: target 1,900 set from the trial
    placement, tree and routed round before closure (run r24), 1,654 routed,
    none at the SRAM read registers; `make lp-checks` fails above the
    target.
  - `fxe_lp` gives **SIGNOFF PASS** with both goals met (12.48 mW, 5,965.1
    um2), its `[frozen]` table holding the pins, pin order and outline of
    release 1.2, and the project's checks pass on the layout, the layout
    target check holding the die and core to release 1.2's (run r26), and
    again from a clean checkout with the release bars (run r27).
  - Views from the release 2.0 layout, now with timing models of the shift
    mode at SS, TT and FF, and the model check passing in both modes at
    every corner (within 2.53 ps, run r26). Releases 1.0 to 1.2 keep their
    views through `VIEWS_LAYOUT`.
  - Q1 to Q5 of the review of the release 2.0 plan in
    `doc/design_review.rst`.
- Release 3.0, the 1.2 GHz grade, as a new layout of the release 2.0
  function:
  - The functional SDC takes its period from `::fxe_core_period` (1000 ps
    when unset), and releases 1.0 to 2.0 rebuild from it with the
    `final.def` digests of runs r15, r17, r20 and r25.
  - Run r28 synthesized and laid out four versions of the RTL at 0.833 ns
    with SLVT before the first release 3.0 layout, and gives each loop
    stage's worst slack at synthesis, placement, tree and routing, the flops
    added by stage, area, SLVT share, hold buffers and power. Synthesis at
    the grade's period closes the loop alone with 16 to 23 ps; a full
    rebalance (138 flops a lane) missed the area and power goals; the lean
    rebalance (30 flops a lane) was kept.
  - The release 3.0 RTL is release 2.0's with `eco/hs_rtl.patch`: the loop
    rebalanced at eight stages with the read registers behind the SRAM and
    the same slot order (no bank swap, rounding folded in, the target folded
    into the P1 tree from registered phase digits, bound tests as signs of
    their own sums); the result port from flops that drive only their pins,
    with `result_tready` selecting between two prepared next states; the
    packer's and loader's decodes registered from next-state values; gate
    enables from registers; the fill selector in two stages with `12 L + 4`
    credits and a buffer of `3 L` beats. The locked testbench passes its
    twelve runs with the workload at 0.833 ns, coverage 99.4% and 99.3%,
    mutants 30 of 30 and 17 of 20, and the six gate faults fire their
    assertions (`make hs-assertions`). The interface latency that changes
    is in the specification and the integration notes.
  - Synthesis at 0.833 ns (`tools/synth_hs.tcl`) and a layout flow of its
    own (`flow/hs/`), release 2.0's stages with setup repair at placement,
    stage-slack reports at every stage, and the recovery stage, which
    brought SLVT from 5.8 to 4.8%.
  - `fxe_hs` gives **SIGNOFF PASS** (run r29): setup +28.1 ps at SS, hold
    +6.7 ps at FF, 16.13 mW of logic power (goal 16.8 mW), 6,238.1 um2 of
    cells (goal 6,300 um2), its `[frozen]` table holding the pins, pin order
    and outline of release 1.2 with no exception, and the spare list held by
    `[[rebuilt]]`. `make hs-checks` passes: scan shift, the layout targets
    with utilization 55.16% and the die and core of release 1.2, the slice
    report, SLVT, the four-state check, hold buffers by cause (2,637 outside
    the port paths, ceiling 2,700), port register skew within 30 ps at
    every corner, and the routed netlist proved equal to the release 3.0
    RTL.
  - Views from the release 3.0 layout at 833 ps, both modes at SS, TT and
    FF, with the model check passing within 1.21 ps (run r29); the views of
    older releases through `VIEWS_LAYOUT`.
  - H1 to H5 of the review of the release 3.0 plan in
    `doc/design_review.rst`.

- Release 4.0, the four-lane part in an outline of its own:
  - The release 4.0 RTL is release 2.0's with `eco/l4_rtl.patch`, which sets
    the top's `LANES` default to 4. The twelve locked runs were first run on
    it: run 4 stops at the watchdog in `eye_after_stall`, as the plan's
    review found (F1), and the rest pass. The release 4.0 testbench patch
    (`eco/l4_bench.patch`, after the two locked ones) sets the bench's
    `LANES` to 4 and the test's allowance to `64 - 3 x LANES` beats; the
    twelve runs pass with every per-lane cover hit in each of the four
    lanes, coverage 99.4% and 98.2%, mutants 29 of 30 and 18 of 20. The
    gate faults fire their assertions at four lanes (`make l4-assertions`),
    with the late entry enable in place of the first-beat fault, which is the
    correct design there (F2). The locked testbench is unchanged.
  - Synthesis with the release 2.0 script (21,728 cells, 3,530 um2), a trial
    placement and clock tree with sign-off power split by unit (9.76 mW,
    F3), and the outline sized from the first routed layout: 56% needs a die
    of 19,807 um2, so the ceiling of 19,600 um2 sets it at 141.48 x 138.51 um
    and utilization rises to 56.7%; frozen in `flow/l4/setup.tcl` and held
    by the layout check (run r31).
  - A layout flow of its own (`flow/l4/`): four corner pairs, the lane
    regions, loader, dispatcher and packer in the band, release 1.2's pins in
    their edge order spread over the new edges, a new power grid with the
    supply pins on M9, release 2.0's stages, and a clock stage that balances
    the port registers' gates again after the bank clock lead (runs r31,
    r32). Releases 1.0 to 3.0 keep their flows and digests.
  - `fxe_l4` gives **SIGNOFF PASS** with every goal met (run r32): setup
    +31.5 ps at SS, hold +7.6 ps at FF, 9.72 mW of logic power (goal
    11.5 mW), 4,726.5 um2 of cells (goal 4,800 um2), a die of 19,596 um2
    (goal 19,600 um2), 1.105 and 1.333 pixels a cycle, IR drop 0.98%, and
    its `[frozen]` table holding release 1.2's pin order. `make l4-checks`
    passes: scan shift through nine chains, the layout targets with the
    frozen outline, the slice report (76 groups), SLVT 6.5%, the four-state
    check, the floorplan check, hold buffers by cause (1,938 outside the
    port paths, target 2,100), port register skew within 30 ps at every
    corner, and the routed netlist proved equal to the release 4.0 RTL.
  - Views from the four-lane layout (`make l4-views`) with the model check
    passing within 3.09 ps in both modes at every corner; the outline, pin
    positions, throughput and power for the SoC top in the integration
    notes.
  - F1 to F3 of the review of the release 4.0 plan in
    `doc/design_review.rst`.

Open:

- Release 1.2: the reset values of `pending_q[7]` and `phase_q[7]` cannot be
  seen at the ports (the ring's answer overwrites the pending set before
  `tile_tready` rises, and each frame start reloads the active phase), so
  the testbench passes with either left at 128. Only the equivalence checks
  hold them. The sign-off's bench runs stop the reset-value frame after tile
  (1, 1); the whole 135 x 135-tile frame, with its last tile row, runs in
  `make eco2-default-frame` (CI and `make signoff`), where rows 2 to 133 are
  held to the phase-0 rule rather than to the model. No test resets the ring
  in the middle of shifting a segment.
- Mutants: two survivors of each ECO level's draw, and three of release
  1.0's, change no output at the ports (`doc/verification.rst`). The draw of
  the release 1.1 level put one mutant on the new lines (caught), and two
  other draws put none there, so the edge-flag logic rests on 66 mutations
  applied by hand, all caught by the `edge_flag` test, rather than on the
  sign-off's draw. The draw of release 1.2 put no mutant on the changed
  reset value, which rests on mutations applied by hand. Two further draws
  of release 1.2 left nine survivors in logic of release 1.0: two now have
  tests, and seven change no result at the ports (`doc/verification.rst`,
  Further mutant draws).
- Release 1.1 and 1.2 layouts: the five `w_edge_q` sites stand 0.9 to
  4.1 um from their column's next slot, because the routed rows at the end
  of each W column are full and no 1.0 cell may move (run r16). Each flop
  stands on its site. Release 2.0 places them in their columns.
- Power and IR drop rest on the abstract SRAM, and the SRAM has only a typical
  timing view, so every figure that touches it is an estimate.
- Releases 1.0 to 1.2: two banks stay more than the 100 ps read limit ahead
  of their read registers at SS, which costs 115 hold buffers there (run
  r12), and the legalizer after global placement moves 138 cells by more
  than 10 um, at most 44.5 um (floorplan notes, Legalization).
- Release 2.0: lane 1 bank 0 leads its read registers by 103.9 ps at SS on
  extracted wires, 3.9 ps over the limit (96.5 ps on placement estimates),
  with no hold buffer at its read registers, and four banks lead their
  launching registers at FF by 38.3 to 43.5 ps, under the 45 ps aim (run
  r25). Twelve cells still move more than 10 um in legalization, one
  placer repeater by 55.7 um. The port paths take 888 hold buffers (726 in
  release 1.2), since their count follows the port registers' skew, which
  the plan leaves as it was. A clock tree sized for the slew limit alone
  was tried and not kept (run r25).
- Release 2.0: the locked testbench keeps `scan_en` at 0, so the gate
  assertions never run with the gates open for scan, and on the netlists
  the gates are held by the equivalence checks alone. Three of the six
  broken enables change no port in the assertion run, so only their
  assertions catch them.
- Release 3.0: hold buffers outside the port paths rose from 1,654 to
  2,637, mostly between the lane's gated stage branches (894 to 1,805),
  because cells sized for 0.833 ns shorten the short paths too; the
  ceiling of `make hs-checks` (2,700) was set from the trials of run r28,
  not before them. Two banks lead their read registers by 103.1 and 100.4
  ps at SS, over the 100 ps limit, and lane 0 bank 0 leads its launching
  registers at FF by 41.9 ps, under the 45 ps aim (release 2.0: one bank
  over the read limit and four under the write aim); each bank sits within
  5 ps of both bounds on estimates, so trimming one bound breaks the other. 29 cells move more than 10 um in
  legalization (12 in release 2.0), mostly inverters and buffers that
  timing-driven placement adds at 0.833 ns outside the lane groups
  (floorplan notes, Release 3.0).
- Release 3.0: one control mutant in the dispatcher's credit test survives;
  with `12 L + 4` credits it only delays a tile's last group by one cycle
  when no credit is left and a beat returns at once, with the same results,
  so no check at the ports can catch it (`doc/verification.rst`). The
  workload's exact throughput falls by one cycle a frame, hidden by the
  `FIGURE` line's rounding.
- Release 4.0: hold buffers outside the port paths are 1,938, above
  release 2.0's 1,654 with a lane fewer, because the bank clock lead moves
  the south lanes' stage gates after their balance; the target of 2,100 was
  set from the first routed layout, and a second balance of every stage
  gate did not lower the routed count (run r31). Both lane 0 banks lead
  their read registers by 105.7 and 105.0 ps at SS, over the 100 ps limit,
  and four banks lead their launching registers at FF by 38.3 to 42.8 ps,
  under the 45 ps aim, as in release 2.0 (clocking notes, Release 4.0).
  Utilization is 56.7% because the die's ceiling is below what 56% needs.
- Release 4.0: one mutant of the default draw survives besides release
  2.0's two, bit 6 of the credit test's sum, which no credit count reachable
  at four lanes can change; two further draws leave release 1.2's seven
  port-invisible survivors and no other. The packer's two-beat path stays in the RTL and is never
  exercised, and the case generator's own lane checks still count five
  lanes (`doc/verification.rst`, Release 4.0).
- From a random two-state start the lanes' contract assertions can fire
  before the core reset reaches them (`doc/verification.rst`, Not covered).
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Releases

Releases are named by commit, and the repository holds no tags.

Release 1.0 is commit `85b797d`. From a clean checkout of it,
`make views-files`, `make signoff SIGNOFF_FLAGS=--release` and `make views`
rebuilt the block to GDS and gave **SIGNOFF PASS** with the release bars
(30 checks, the planted fault caught, nothing pending), the project's checks,
the routed equivalence, the model check (largest difference 3.5 ps) and the
manifest, in 20 minutes on ten cores (run r15). Its views are those of
`make views VIEWS_LAYOUT=build/pnr`.

Release 1.1 is commit `bbabbfb`. From a clean checkout of it, `make
views-files`, `make signoff SIGNOFF_ECO_FLAGS=--release` and `make views`
rebuilt release 1.0 with run r15's `final.def` digest and the ECO on it, and
gave **SIGNOFF PASS** on `fxe` (29 checks) and on `fxe_eco1` with the release
bars (32 checks, the planted fault caught, the frozen table, the goals and
the recorded figures held, nothing pending), the project's checks on both
layouts, both routed equivalences, the model check of the release 1.1 views
(largest difference 3.5 ps) and the manifest, in 26 minutes on ten cores
(run r18). The hand-off views are those of `make views`
(`doc/integration.rst`). Power and IR drop, and every SRAM path, rest on the
abstract SRAM and are estimates.

Release 1.2 is commit `6a9fc9e`. A clean clone rebuilt releases 1.0, 1.1
and 1.2 with the `final.def` digests of runs r15, r17 and r20
(`70618fd476a5c8b0...`, `2035dd39ef136594...`, `9c84f7f3941af704...`) and
the same spare lists, and gave **SIGNOFF PASS** on `fxe` (29 checks),
`fxe_eco1` (31) and `fxe_eco2` with the release bars (32 checks: lock,
frozen with no exception, goals, rebuilt, the planted fault caught and the
recorded figures held, nothing pending), the project's checks and the routed
equivalence at each level, the model check of the release 1.2 views
(largest difference 3.46 ps) and the manifest (run r21). The release 1.2
equivalence of that run searched without hints, and such a search later
ended undecided from another clean checkout. With hints it proved there and
at every level in a second whole run from a clean checkout (run r22). The first part of
that run was made on commit `984587e`, which differs from `6a9fc9e` only in
two tests of the release 1.2 testbench and in documents, and `fxe_eco2` was
signed off on `6a9fc9e` itself. `make views VIEWS_LAYOUT=build/eco2/pnr`
gives the release 1.2 views, and `make views VIEWS_LAYOUT=build/eco1/pnr`
those of release 1.1.

Release 2.0 is commit `0e88964`. A clean clone of it rebuilt releases 1.0,
1.1 and 1.2 with the `final.def` digests of runs r15, r17 and r20 and
release 2.0 with that of runs r25 and r26 (`29b4ed3ecd56e3f0...`), and `make
signoff SIGNOFF_LP_FLAGS=--release` gave **SIGNOFF PASS** on `fxe` (29
checks), `fxe_eco1` (31), `fxe_eco2` (31) and `fxe_lp` with the release bars
(32 checks: lock, frozen with no exception, goals, rebuilt, both planted
faults caught and the recorded figures held, nothing pending), with the
project's checks and the routed equivalence at each level, the release 1.2
one included, in 104 minutes on four jobs. The model check of the release
2.0 views passed in both modes at every corner (largest difference 2.53 ps)
and the manifest was written (run r27). `make views VIEWS_LAYOUT=build/lp/pnr`
gives the release 2.0 views.

Release 3.0 is commit `4a06bc3`. A clean clone of it rebuilt releases 1.0
to 2.0 with the `final.def` digests of runs r15, r17, r20 and r25 and
release 3.0 with that of run r29 (`324962f0a9ac692e...`), and `make signoff
SIGNOFF_HS_FLAGS=--release` gave **SIGNOFF PASS** on `fxe` (29 checks),
`fxe_eco1` (31), `fxe_eco2` (31), `fxe_lp` (31) and `fxe_hs` with the release
bars (32 checks: lock, frozen with no exception, goals, rebuilt, both planted
faults caught and the recorded figures held, nothing pending), with the
project's checks and the routed equivalence at each level, in 117 minutes on
four jobs. The model check of the release 3.0 views passed in both modes at
every corner (largest difference 1.21 ps) and the manifest was written (run
r30). `make views` gives the release 3.0 views.

Release 4.0 is commit `3ec5ef2`. A clean clone of it, with an empty home
folder and nothing built, ran `make signoff SIGNOFF_L4_FLAGS=--release`,
which rebuilt releases 1.0 to 3.0 with the `final.def` digests of runs r15,
r17, r20, r25 and r29 and release 4.0 with that of run r32
(`ba362d198974ff28...`), built the views that the planted faults read, and
gave **SIGNOFF PASS** on `fxe` (29 checks), `fxe_eco1` (31), `fxe_eco2`
(31), `fxe_lp` (31), `fxe_hs` (31) and `fxe_l4` with the release bars (32
checks: lock, frozen pin order, the five goals, rebuilt, both planted faults
caught and the recorded figures held, nothing pending), with the project's
checks and the routed equivalence at each level, in 146 minutes on four
jobs. `make l4-views` then passed the model check of the release 4.0 views
in both modes at every corner (largest difference 3.09 ps) and wrote the
manifest (run r33). `make l4-views` gives the release 4.0 views in
`build/views_l4`.

## Building and checking

The tools the project needs are the installed `signoff` command (the
project's sign-off), a synthesis tool, an OpenROAD-compatible place and route
tool, a four-state simulator, an equivalence checker, Verilator, OpenROAD for
pictures, KLayout for the GDS merge, ImageMagick for the pictures, GNU patch,
Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Which tool runs each step, with its version and command line, is
in `tools/README.rst`.

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, the sign-off groups that need only the sources
(`lock`, `design`, `bench`, `coverage`, `mutants`), synthesis, the layout
through detailed placement (failing on an unconstrained endpoint, an
unconnected supply or an illegal placement), the equivalence check of the
placed netlist against the RTL, the early sign-off on the placed design (which
fails on a constraint that matches nothing) and the floorplan and slice
checks. For release 1.1 and then release 1.2 it applies the patches, runs
the patched model's tests, the ECO level's source groups and its early
sign-off on its synthesized netlist, and for release 1.2 also the whole
reset-value frame on the RTL (`make eco2-default-frame`). Beside these, as a
second group, it builds the release 2.0 sources and runs their model tests,
the gate assertions against their broken enables (`make lp-assertions`), the
level's source groups, its synthesis and its early sign-off on the
synthesized netlist, a third group does the same for release 3.0 (`make
hs-model hs-assertions hs-function hs-synth hs-early`), and a fourth for
release 4.0 (`make l4-model l4-assertions l4-function l4-synth l4-early`).
From a clean clone of commit `3ec5ef2` with an empty home folder,
`.ci/run` passed all 29 steps in 17 min 13 s on eight jobs, beside a whole
`make signoff` of another clone: 16 min 23 s for the group of releases 1.0
to 1.2, 5 min 53 s for that of release 2.0, 6 min 7 s for that of release
3.0 and 5 min 42 s for that of release 4.0 (run r33).

`make signoff` rebuilds every stage whose inputs changed, from synthesis to
the GDS of the six levels, builds the hand-off views of releases 3.0 and
4.0 that their planted faults read (`make views-files`, `make
l4-views-files`), runs the whole sign-off of `fxe`, `fxe_eco1`, `fxe_eco2`,
`fxe_lp`, `fxe_hs` and `fxe_l4`, and after each the project's own checks
and the equivalence of its routed netlist (the five levels took 117 minutes
on four jobs from a clean checkout in run r30, and the six levels 146
minutes in run r33, where the layouts were built). `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`, and `SIGNOFF_L4_FLAGS=--release` and
`SIGNOFF_HS_FLAGS=--release` hold releases 4.0 and 3.0 to the release bars
(`SIGNOFF_LP_FLAGS` that of release 2.0). A release run from a clean
checkout is one command, with nothing built before it:

    make signoff SIGNOFF_L4_FLAGS=--release

and `make l4-views` (or `make views` for release 3.0) then writes the
manifest of the hand-off views. The project checks of releases 2.0 to 4.0
(`make lp-checks`, `make hs-checks`, `make l4-checks`), the routed
equivalence of each ECO level (`make eco-equiv`, `make eco2-equiv`) and the
whole reset-value frame run in `make signoff` only.
Other targets: `make model`, `make bench`, `make synth`, `make place`,
`make route`, `make gds`, `make eco-sources`, `make eco-model`,
`make eco-gds`, `make eco-checks`, `make eco2-sources`, `make eco2-model`,
`make eco2-gds`, `make eco2-checks`, `make eco2-default-frame`,
`make lp-sources`, `make lp-synth`, `make lp-gds`, `make lp-checks`,
`make lp-equiv`, `make hs-sources`, `make hs-synth`, `make hs-gds`,
`make hs-checks`, `make hs-port-skew`, `make hs-equiv`,
`make l4-sources`, `make l4-synth`, `make l4-gds`, `make l4-checks`,
`make l4-port-skew`, `make l4-equiv`, `make l4-views`, `make l4-model-check`,
`make views`, `make early`, `make checks`, `make floorplan-check`,
`make picture`, `make eco-picture` and `make eco2-picture`. `build/` holds
every result and can be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|--|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `tb/` | testbench and the SRAM simulation model |
| `model/` | reference model, its tests and the case generator |
| `tests/cases/` | generated testbench cases |
| `eco/` | releases 1.1 to 4.0: RTL, model and testbench patches, each level's design file, the ECO spare lists and the gate faults of releases 2.0 to 4.0 |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power, scan, slice, placement, clock, routing and GDS scripts; `flow/eco1/` and `flow/eco2/` the ECO stages; `flow/lp/` the release 2.0 layout; `flow/hs/` the release 3.0 layout; `flow/l4/` the release 4.0 layout |
| `checks/` | the project's own sign-off checks |
| `scripts/` | floorplan, slice, bench, power breakdown, hold buffer, stage slack and port skew scripts |
| `tools/` | everything that names the synthesis, simulation, equivalence and place and route tools |
| `signoff/` | sign-off configurations of the six levels, locked limits and pending items |
| `doc/` | specification, interface, floorplan, clocking, constraints, checks, ECO, verification and review |
| `runs/` | run table, records and the recorded sign-off figures |
