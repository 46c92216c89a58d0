# Sancerre-FXE

Sancerre-FXE is the motion-vector frame extrapolation engine of the headset
display SoC. For every output pixel it searches backwards through a
quarter-resolution motion field for the source pixel whose scaled motion lands
on it, flags disoccluded pixels and fills them from the farthest sample, and
streams source coordinates to the color warp unit. It is one flat ASAP7 block,
`fxe`, with two 256 x 64 window banks for each search lane. A SoC top can take
four parts today: the five-lane part at 1.0 GHz (release 2.0), its 1.2 GHz
grade (release 3.0), the four-lane part in an outline 23.4% smaller (release
4.0), and that part on half-width SRAMs, two `fakeram7_256x32` for each bank,
in the same outline and pins (release 5.0). Releases 1.0 to 1.2 are the
earlier five-lane releases. Every release gives **SIGNOFF PASS** in one
`make signoff` from a clean checkout (run r36).

![fxe, four lanes, routed](doc/images/fxe_l4_routed.png)

The four-lane part as routed. A lane's SRAM pair stands in each corner,
facing its slice channel, and the loader, dispatcher and packer lie in the
band between the pairs. The release history shows the five-lane parts
(Release 3.0).

## Targets

Each column comes from the run at its head, on commit `d8d24c2` (r26),
`9cd6776` (r29), `4086920` (r32) and `8076c81` (r35), which the release runs
r27 (`0e88964`), r30 (`4a06bc3`), r33 (`3ec5ef2`) and r36 (`2de80de`)
repeated. The release history gives every release's figures in full.

| target | limit | 2.0 (r26) | 3.0, 1.2 GHz (r29) | 4.0 (r32) | 5.0 (r35) |
|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C | 1.0 ns (3.0: 0.833) | +27.4 ps | +28.1 ps | +31.5 ps | +27.3 ps |
| hold at FF | >= 0 | +6.1 ps | +6.7 ps | +7.6 ps | +7.0 ps |
| port register skew | 50 ps | 18.7 ps | 23.8 ps | 19.7 ps | 14.9 ps |
| clock slew at TT | 60 ps | 34.5 ps | 32.8 ps | 33.1 ps | 35.0 ps |
| sustained throughput, pixel/cycle | >= 1.0 | 1.257 | 1.257 | 1.105 | 1.105 |
| peak throughput, pixel/cycle | >= 1.33 | 1.667 | 1.667 | 1.333 | 1.333 |
| utilization | 56% at RTL freeze | 54.0% | 55.2% | 56.7% (r31) | 56.7% |
| die area | 25,581 um2 (4.0, 5.0: 19,600) | 25,580 um2 | 25,580 um2 | 19,596 um2 | 19,596 um2 |
| aspect ratio | 1 to 1.5 | 1.344 | 1.344 | 1.022 | 1.022 |
| kept from an earlier release | 1.2's pins (4.0: order; 5.0: 4.0's) | held | held | held | held |
| SLVT share | <= 35% | 4.3% | 4.8% | 6.5% | 7.7% |
| IR drop, 3 mW per SRAM (estimate) | <= 2% a rail | 0.98% | 1.07% | 0.98% | 1.04% |
| routing | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| slice placement | 2 rows, bit order | 95 groups | 95 groups | 76 groups | 92 groups |
| scan | 8 + 1 chains | shift | shift | shift | shift |
| coverage, lines and branches | 90% | 99.4, 99.3% | 99.4, 99.3% | 99.4, 98.2% | 99.4, 98.2% |
| mutants, all and control | 85%, 70% | 100, 90% | 100, 85% | 96.7, 90% | 96.7, 90% |
| placed cells | about 50,000 | 35,656 | 37,332 | 27,507 | 27,653 |
| logic power at TT (goal) | release goal | 12.48 mW (14.0) | 16.13 mW (16.8) | 9.72 mW (11.5) | 9.80 mW (10.5) |
| cell area (goal) | release goal | 5,965 um2 (6,000) | 6,238 um2 (6,300) | 4,727 um2 (4,800) | 4,697 um2 (4,900) |
| block power at TT (estimate) | | 70.7 mW | 79.7 mW | 56.3 mW | 102.9 mW |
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
- Release 1.0, the five-lane block (run r15; release history, Release 1.0).
- Release 1.1, the edge flag as an ECO (run r18; release history, Release 1.1).
- Release 1.2, the phase reset value 0 as a metal-only ECO (runs r21, r22; release history, Release 1.2).
- Release 2.0, less power and area in a new layout (run r27; release history, Release 2.0).
- Release 3.0, the 1.2 GHz grade (run r30; release history, Release 3.0).
- Release 4.0, the four-lane part (run r33; release history, Release 4.0).
- Release 5.0, the four-lane part on half-width SRAMs (run r36; release history, Release 5.0).

Open:

- Release 1.2: only the equivalence checks hold the reset values of `pending_q[7]` and `phase_q[7]` (release history, Release 1.2).
- Release 1.2: rows 2 to 133 of the reset-value frame are held to the phase-0 rule only, and no test resets the ring mid-segment (verification notes, Release 1.2: phase reset value).
- Mutants: port-invisible survivors, and the edge flag and new reset value rest on hand mutations (verification notes, Further mutant draws).
- Releases 1.1 and 1.2: the five `w_edge_q` flops stand 0.9 to 4.1 um from their column's next slot (run r16; release history, Release 1.1).
- Power, IR drop and SRAM paths rest on the abstract, typical-only SRAM, so they are estimates (integration notes, SRAM estimates).
- Releases 1.0 to 1.2: two banks over the 100 ps read limit, and 138 cells moved over 10 um in legalization (floorplan notes, Legalization).
- Release 2.0: one bank over the read limit, four under the write aim, 12 long legalizer moves, 888 port-path hold buffers (release history, Release 2.0).
- Release 2.0: no gate assertion runs with the gates open for scan (verification notes, Release 2.0: clock gates).
- Release 3.0: 2,637 hold buffers outside the port paths, two banks over the read limit, 29 long legalizer moves (release history, Release 3.0).
- Release 3.0: one control mutant of the credit test survives, and a frame takes one cycle more (verification notes, Release 3.0: the 1.2 GHz grade).
- Release 4.0: 1,938 hold buffers outside the port paths, two banks over the read limit, utilization 56.7% (release history, Release 4.0).
- Releases 4.0 and 5.0: one more mutant survives, the packer's two-beat path is never run, and the case generator counts five lanes (verification notes, Release 4.0: four lanes).
- Release 5.0: three banks over the read limit and five under the write aim on the routed database, 15 long legalizer moves, 136 hold buffers under the target (release history, Release 5.0).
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
sources, synthesis and early sign-off. From a clean clone of `687d7a4`,
`.ci/run` passed all 35 steps in 13 min 1 s on eight jobs, beside a whole
`make signoff` (run r36).

`make signoff` rebuilds every stage whose inputs changed up to the GDS of the
seven levels, builds the views that the planted faults read, and runs the
whole sign-off of `fxe`, `fxe_eco1`, `fxe_eco2`, `fxe_lp`, `fxe_hs`, `fxe_l4`
and `fxe_m32`, each with the project's checks and the equivalence of its
routed netlist. The release run from a clean checkout is one command, which
took 129 minutes on six jobs in run r36:

    make signoff SIGNOFF_M32_FLAGS=--release JOBS=6

`make m32-views` then writes the release 5.0 views in `build/views_m32`
(`make l4-views` and `make views` those of 4.0 and 3.0).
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
