# Sancerre-FXE

Sancerre-FXE is the motion-vector frame extrapolation engine of the headset
display SoC. For every output pixel it searches backwards through a
quarter-resolution motion field for the source pixel whose scaled motion lands
on it, flags disoccluded pixels and fills them from the farthest sample, and
streams source coordinates to the color warp unit. It is one flat ASAP7 block,
`fxe`, with two 256 x 64 window banks for each search lane. A SoC top can take
four parts today: the five-lane part at 1.0 GHz (release 2.1), its 1.2 GHz
grade (release 3.1), the four-lane part in an outline 23.4% smaller (release
4.1), and that part on half-width SRAMs, two `fakeram7_256x32` for each bank,
in the same outline and pins (release 5.1). They are releases 2.0 to 5.0
with a frame restart that no longer waits for a held result beat and
`scan_en` timed, in the same outlines and pins. Each gives **SIGNOFF
PASS** (run r38). Releases 1.0 to 1.2 are the earlier five-lane releases,
signed off with 2.0 to 5.0 in one `make signoff` from a clean checkout (run
r36). Releases 2.0 to 5.0 build at commit `2de80de`.

![fxe, four lanes, routed](doc/images/fxe_l4_routed.png)

The four-lane part as routed. A lane's SRAM pair stands in each corner,
facing its slice channel, and the loader, dispatcher and packer lie in the
band between the pairs. The release history shows the five-lane parts
(Release 3.0).

## Targets

Each column comes from the sign-off of run r38 on the layouts of commit
`ae2115d`, recorded at `3401b03`. The release history gives every release's figures in full,
those of releases 2.0 to 5.0 included.

| target | limit | 2.1 | 3.1, 1.2 GHz | 4.1 | 5.1 |
|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C | 1.0 ns (3.1: 0.833) | +30.3 ps | +7.1 ps | +27.0 ps | +45.3 ps |
| hold at FF | >= 0 | +3.1 ps | +6.9 ps | +5.4 ps | +6.0 ps |
| port register skew | 50 ps | 33.3 ps | 29.4 ps | 26.9 ps | 22.0 ps |
| clock slew at TT | 60 ps | 33.3 ps | 32.7 ps | 34.0 ps | 31.7 ps |
| sustained throughput, pixel/cycle | >= 1.0 | 1.257 | 1.257 | 1.105 | 1.105 |
| peak throughput, pixel/cycle | >= 1.33 | 1.667 | 1.667 | 1.333 | 1.333 |
| utilization | 56% at RTL freeze | 54.0% | 55.1% | 56.7% | 57.3% |
| die area | 25,581 um2 (4.1, 5.1: 19,600) | 25,580 um2 | 25,580 um2 | 19,596 um2 | 19,596 um2 |
| aspect ratio | 1 to 1.5 | 1.344 | 1.344 | 1.022 | 1.022 |
| kept from an earlier release | 1.2's pins (4.1: order; 5.1: 4.1's) | held | held | held | held |
| SLVT share | <= 35% | 7.6% | 9.9% | 7.7% | 5.0% |
| IR drop, 3 mW per SRAM (estimate) | <= 2% a rail | 0.98% | 1.07% | 0.98% | 0.96% |
| routing | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| slice placement | 2 rows, bit order | 95 groups | 95 groups | 76 groups | 92 groups |
| scan | 8 + 1 chains | shift | shift | shift | shift |
| `scan_en` at its port budget | both modes | timed | timed | timed | timed |
| coverage, lines and branches | 90% | 99.4, 99.3% | 99.4, 99.3% | 99.4, 98.2% | 99.4, 98.2% |
| mutants, all and control | 85%, 70% | 100, 90% | 100, 85% | 96.7, 90% | 96.7, 90% |
| placed cells | about 50,000 | 35,330 | 36,318 | 27,855 | 28,135 |
| logic power at TT (goal) | release goal | 12.51 mW (14.0) | 15.75 mW (16.8) | 9.52 mW (11.5) | 10.04 mW (10.5) |
| cell area (goal) | release goal | 5,957 um2 (6,000) | 6,234 um2 (6,300) | 4,731 um2 (4,800) | 4,809 um2 (4,900) |
| block power at TT (estimate) | | 70.7 mW | 79.3 mW | 56.1 mW | 103.2 mW |
| routed netlist against the RTL | proved | proved | proved | proved | proved |

Power and IR drop rest on the abstract SRAM, which is counted twice: its
Liberty view's power plus the 3 mW that the specification gives for an SRAM at
full load (release history, Release 1.0).

## What is closed and what is open

Closed:

- Specification, interface, reference model and self-checking testbench (interface specification, Where requests meet; verification notes, Testbench).
- RTL frozen as of commit `24178c4`, later changes as patches in `eco/` (specification, RTL freeze and outline).
- Outline, floorplan and slice placement (floorplan notes, Slice placement).
- Constraints of the `func` and `shift` modes (constraints notes, Clocks).
- Clock trees with the banks clocked ahead of their write registers (clocking notes, Bank clock lead).
- ECO stage on the routed database (ECO notes, Round).
- Hand-off views, checked against flat timing (integration notes, Views).
- Review of the plan and of every release (design review).
- Releases 1.0 (run r15), 1.1, the edge flag as an ECO (r18), 1.2, the phase reset value as a metal-only ECO (r21, r22), 2.0, less power and area (r27), 3.0, the 1.2 GHz grade (r30), 4.0, four lanes (r33), and 5.0, half-width SRAMs (r36) (release history, each release).
- Releases 2.1 to 5.1: the restart fix and `scan_en` timed, in new layouts (runs r37, r38; release history, Releases 2.1 to 5.1).

Open:

- Release 1.2: only the equivalence checks hold the reset values of `pending_q[7]` and `phase_q[7]` (release history, Release 1.2).
- Release 1.2: rows 2 to 133 of the reset-value frame are held to the phase-0 rule only, and no test resets the ring mid-segment (verification notes, Release 1.2: phase reset value).
- Mutants: port-invisible survivors, and the edge flag and new reset value rest on hand mutations (verification notes, Further mutant draws).
- Releases 1.1 and 1.2: the five `w_edge_q` flops stand 0.9 to 4.1 um from their column's next slot (run r16; release history, Release 1.1).
- Power, IR drop and SRAM paths rest on the abstract, typical-only SRAM, so they are estimates (integration notes, SRAM estimates).
- Releases 1.0 to 1.2: two banks over the 100 ps read limit, and 138 cells moved over 10 um in legalization (floorplan notes, Legalization).
- Releases 2.1 to 5.1: no release run from a clean clone, so the planted model faults have not run and the views have no manifest; the early checks list scan_en's bound into chain 8 as pending; 3.1 meets setup by 7.1 ps (run r38).
- Releases 1.0 to 5.0: `scan_en` is untimed and has no budget (integration notes, Port budgets).
- Releases 2.0 to 5.0, not measured again for 2.1 to 5.1: one to three banks over the read limit, up to five under the write aim, 12 to 29 long legalizer moves (release history, each release).
- Releases 2.0 to 5.1: no gate assertion runs with the gates open for scan; 3.x: a credit-test control mutant survives and a frame takes one cycle more; 4.x, 5.x: one more mutant survives, the packer's two-beat path is never run, the case generator counts five lanes (verification notes, Releases 2.0, 3.0, 4.0).
- From a random two-state start the lanes' assertions can fire before the core reset (verification notes, Not covered).
- Flat timing across a hierarchy does not apply, since the block is one flat level.

## Building and checking

Besides the installed `signoff` command and the synthesis, place and route,
simulation and equivalence tools, which the tool notes in `tools/` give with
their versions and command lines, the project needs Verilator, OpenROAD,
ImageMagick, KLayout, GNU patch, Python 3.11 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which `.ci/run` calls, is:

    make ci JOBS=8 THREADS=8

It runs the model tests, the sign-off groups that need only the sources,
synthesis and the layout through detailed placement with its equivalence,
early sign-off and floorplan checks, and beside them each later release's
sources, synthesis and early sign-off. From a clean clone of `3f5cadf` with
an empty home folder, `.ci/run` passed all 35 steps in 12 min 21 s on eight
jobs (run r38).

`make signoff` rebuilds every stage whose inputs changed up to the GDS of the
seven levels, builds the views that the planted faults read, and runs the
whole sign-off of `fxe`, `fxe_eco1` and `fxe_eco2` beside that of `fxe_lp`,
`fxe_hs`, `fxe_l4` and `fxe_m32`, each with the project's checks and the
equivalence of its routed netlist. With `SIGNOFF_LP_FLAGS`, `_HS_`, `_L4_` and
`_M32_FLAGS` set to `--release` it is the release run, which has not yet run
for releases 2.1 to 5.1 (release 5.0's took 129 minutes on six jobs, run r36).

`make m32-views` then writes the release 5.1 views in `build/views_m32`
(`make l4-views` and `make views` those of 4.1 and 3.1).
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`make picture` the pictures. `build/` can be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `tb/` | testbench, the SRAM models and their checks |
| `model/` | reference model, its tests and the case generator |
| `tests/cases/` | generated testbench cases |
| `eco/` | releases 1.1 to 5.0: patches, each level's design file, the ECO spare lists and the gate faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power, scan, slice, placement, clock, routing and GDS scripts; `flow/eco1/` and `flow/eco2/` the ECO stages; `flow/lp/`, `flow/hs/`, `flow/l4/` and `flow/m32/` the layouts of releases 2.0 to 5.0 |
| `checks/` | the project's own sign-off checks |
| `scripts/` | floorplan, slice, bench, power breakdown, hold buffer, stage slack and port skew scripts |
| `tools/` | everything that names the synthesis, simulation, equivalence and place and route tools |
| `signoff/` | sign-off configurations of the seven levels, locked limits and pending items |
| `doc/` | specification, interface, floorplan, clocking, constraints, checks, ECO, verification, review and release history |
| `runs/` | run table, records and the recorded sign-off figures |
