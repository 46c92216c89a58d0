# Sancerre-FXE

Sancerre-FXE is the motion-vector frame extrapolation engine of the headset
display SoC. For every output pixel it searches backwards through a
quarter-resolution motion field for the source pixel whose scaled motion lands
on it, flags disoccluded pixels and fills them from the farthest sample, and
streams source coordinates to the color warp unit. It is one flat ASAP7 block,
`fxe`, clocked at 1.0 GHz, with five search lanes and ten `fakeram_256x64`
SRAMs.

![fxe after detailed placement](doc/images/fxe_placed.png)

The block is placed on its designed floorplan: three lane SRAM pairs along the
north edge and two along the south, each pair facing its slice channel, with
the lanes' pipeline registers in bit-ordered columns and the loader,
dispatcher and packer in the middle band. It is not yet routed and **not
signed off**.

## Targets

Figures come from commit `aec5e7e` plus the flow changes that follow it
(RVT kept out of placement), in the runs named.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 ns, WNS >= 0 | WNS -6 ps, TNS -6 ps after placement (ideal clocks) | placement, `build/pnr/reports/5_place_wns.rpt` |
| hold at FF | >= 0 | not timed yet | |
| sustained throughput | >= 1.0 pixel per cycle | 1.257 | bench `workload` |
| peak throughput (96 cycles) | >= 1.33 pixel per cycle | 1.667 | bench `workload` |
| utilization | 56% | 55.5% (cells, taps, macros) | placement |
| aspect ratio | 1 to 1.5 | 1.397 (180.36 x 129.06 um core) | floorplan |
| SLVT share | <= 35% of cells | 11.4% placed, 4.6% synthesized | placement, synthesis |
| static IR drop | <= 2% per rail | 1.56% VDD, 1.54% VSS (grid-only estimate, 3 mW per SRAM, abstract SRAM) | power grid stage |
| signal routing | M1 to M7 | not routed yet | |
| slice placement | every scripted flop within 2 rows, in bit order | held after placement | `make floorplan-check` |
| cells | about 50,000 (estimate) | 34,401 placed at five lanes | see `runs/r01_lane_count.rst` |
| sign-off | SIGNOFF PASS | not run whole; see `signoff/pending` | |

## What is closed and what is open

Closed:

- Specification, interface specification and design review table (`doc/`).
- Reference model with hand-worked tests, and the testbench's cases.
- Full RTL at five lanes (legal at 3 to 5).
- Self-checking testbench of twelve runs, which passes in sign-off with line and
  branch coverage and the mutant bars.
- Constraints for the `func` and `shift` modes, which pass the early sign-off
  checks on the placed design.
- Floorplan, power grid, scan insertion and stitching, slice placement and
  placement. The placed netlist with its scan chains is proved equal to the RTL.

Open:

- Clock tree, routing, GDS and the whole sign-off run. Every item that the
  whole run cannot meet yet is listed in `signoff/pending`.
- Setup after placement misses by 6 ps at SS with ideal clocks.
- Hold, clock skew at the port registers, and the routed IR drop are not
  measured yet.
- Two mutants survive that change no output (see `doc/verification.rst`).

## Building and checking

The tools the project needs are the installed `signoff` command (the
project's sign-off), an OpenROAD-compatible place and route tool, a synthesis
tool, a four-state simulator, an equivalence checker, Verilator, OpenROAD for
pictures and timing reads, Python 3.11 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Which tool runs each step, with its
version and command line, is in `tools/README.rst`.

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, the sign-off groups that need only the sources
(`lock`, `design`, `bench`, `coverage`, `mutants`), synthesis, the layout
through detailed placement (failing on an unconstrained endpoint, an
unconnected supply or an illegal placement), the equivalence check of the
placed netlist against the RTL, the early sign-off on the placed design (which
fails on a constraint that matches nothing), and the floorplan and slice
checks. It takes about eight minutes on eight cores.

Other targets: `make model`, `make bench`, `make synth`, `make place`,
`make early`, `make floorplan-check` and `make picture`. `build/` holds every
result and can be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench and the SRAM simulation model |
| `model/` | reference model, its tests and the case generator |
| `tests/cases/` | generated testbench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power, scan, slice and placement scripts |
| `scripts/` | floorplan, slice and bench scripts |
| `tools/` | everything that names the synthesis, simulation, equivalence and place and route tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, floorplan, constraints, verification and review |
| `runs/` | run table and records |
