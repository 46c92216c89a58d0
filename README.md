# Sancerre-FXE

Sancerre-FXE is the motion-vector frame extrapolation engine of the headset
display SoC. For every output pixel it searches backwards through a
quarter-resolution motion field for the source pixel whose scaled motion lands
on it, flags disoccluded pixels and fills them from the farthest sample, and
streams source coordinates to the color warp unit. It is one flat ASAP7 block,
`fxe`, clocked at 1.0 GHz, with five search lanes and ten `fakeram_256x64`
SRAMs.

![fxe, routed](doc/images/fxe_routed.png)

Three lane SRAM pairs stand along the north edge and two along the south, each
pair facing its slice channel, with the lanes' pipeline registers in
bit-ordered columns and the loader, dispatcher and packer in the middle band.
The routed block gives **SIGNOFF PASS** in a whole run of the `signoff`
command (run r09), and the project's own checks pass on the same layout.

## Targets

Figures come from the whole sign-off run r09 on commit `a472204` (recorded in
`runs/signoff.csv`), the project's checks on that layout, and the testbench.

| target | limit | measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns | +42 ps worst slack, both modes |
| hold at FF | >= 0 | +6 ps (SS +26 ps, TT +14 ps) |
| port registers against the mean clock arrival | 50 ps | 23.8 ps |
| clock slew at TT | 60 ps | 33 ps (skew 38 ps, latency 270 ps at SS) |
| sustained throughput | >= 1.0 pixel per cycle | 1.257 |
| peak throughput (96 cycles) | >= 1.33 pixel per cycle | 1.667 |
| utilization of the frozen outline | 56% | 56.2% (routed) |
| aspect ratio | 1 to 1.5 | 1.344 (core 180.36 x 134.19 um) |
| SLVT share | <= 35% of cells | 7.8% |
| static IR drop (3 mW per SRAM) | <= 2% per rail | 0.98% (estimate, abstract SRAM) |
| routing | signals on M1 to M7 | M2 to M7, 0 router and 0 deck violations |
| slice placement | every scripted flop within 2 rows, in bit order | held, 95 register groups |
| scan | 8 chains on `clk_core`, 1 on `clk_ring` | 9 chains shift in simulation of the routed netlist |
| coverage | 90% of lines and branches | 99.4% lines, 99.3% branches |
| mutants | 26 of 30, 14 of 20 control | 100%, 85% |
| cells | about 50,000 (estimate) | 41,561 placed, 32,028 synthesized |
| power at TT on the workload | | 74.8 mW (estimate, abstract SRAM) |

## What is closed and what is open

Closed:

- Specification, interface specification and design review table (`doc/`),
  reference model with hand-worked tests, and the testbench's cases.
- RTL at five lanes (legal at 3 to 5), **frozen as of commit `24178c4`**; from
  then on an RTL change needs a reason from a report, a review or a failing
  test.
- Outline frozen at 56% of the routed design: core 180.36 x 134.19 um, die
  184.68 x 138.51 um.
- Self-checking testbench of twelve runs, with the throughput figures.
- Constraints for the `func` and `shift` modes.
- The layout from floorplan to GDS: power grid, scan insertion and stitching,
  slice placement, placement, clock trees, routing, an ECO stage on the
  routed database that fixes the last violations (`doc/eco.rst`), fill and
  the GDS merge.
- A whole sign-off run with SIGNOFF PASS (r09), and the project's own checks:
  scan shift through every chain, the layout targets and the four-state check.

- Hand-off views for the SoC top (`make views`): abstract LEF, Liberty at SS,
  TT and FF (one session a corner), netlist, SPEF, SDC and GDS, each read
  back; integration notes in `doc/integration.rst`.

Open:

- The timing views are not compared with flat timing of the netlist at a
  top, and no view covers the shift mode.
- Two mutants survive that change no output (`doc/verification.rst`).
- Power and IR drop rest on the abstract SRAM, and the SRAM has only a typical
  timing view, so every figure that touches it is an estimate.
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and checking

The tools the project needs are the installed `signoff` command (the
project's sign-off), a synthesis tool, an OpenROAD-compatible place and route
tool, a four-state simulator, an equivalence checker, Verilator, OpenROAD for
pictures, KLayout for the GDS merge, ImageMagick for the README picture,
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
checks. It takes about four minutes on eight cores.

`make signoff` rebuilds every stage whose inputs changed, from synthesis to
the GDS, runs the whole sign-off and then the project's own checks and the
equivalence of the routed netlist (about 11 minutes from a clean checkout on
ten cores, with SIGNOFF PASS).
Other targets: `make model`, `make bench`, `make synth`, `make place`,
`make route`, `make gds`, `make views`, `make early`, `make checks`,
`make floorplan-check` and `make picture`. `build/` holds every result and can be a link to a cache
folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench and the SRAM simulation model |
| `model/` | reference model, its tests and the case generator |
| `tests/cases/` | generated testbench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power, scan, slice, placement, clock, routing and GDS scripts |
| `checks/` | the project's own sign-off checks |
| `scripts/` | floorplan, slice and bench scripts |
| `tools/` | everything that names the synthesis, simulation, equivalence and place and route tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, floorplan, clocking, constraints, checks, verification and review |
| `runs/` | run table, records and the recorded sign-off figures |
