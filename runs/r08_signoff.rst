r08: whole sign-off on the frozen outline
=========================================

Three whole sign-off runs were made on the routed block. The first, on the
layout of r06, and the second, on the frozen outline with the hold buffers of
r07 cut, failed checks that showed faults of the flow and one of the power
grid. The third, after the fixes of ``ce40896``, passed.

Lines of the first two runs::

    ERROR rtl          yosys exited with 1: ... ERROR: Cannot add cell
                       `\g_lane[0].u_lane.u_bank0.u_ram_clock' because a signal
                       with the same name was already created
    FAIL  parasitics   fail SS: 846 of 47850 loaded nets have no or partial parasitics
    ERROR power        power.workload is plusargs, or one of the bench's runs
    FAIL  crossings    fail other/rst_core_n: ... matches no crossing that an
                       earlier entry has not taken
    FAIL  ir           fail drop/VSS: 2.1203 % (at most 2), 14.8 mV at
                       g_lane[3].u_lane.u_bank0.u_ram (10.52, 23.4)
    FAIL  lvs          fail gds/cells: 392130 cells differ between the GDS and the database

* The SRAM clock buffers, the port buffers and the ``scan_en`` tree gave an
  instance and its output net one name. The extracted parasitics then name
  internal nodes that read as pins of the cell (``scan_out_5_port:46``), and
  the netlist reader refuses the clash, which stopped gatesim, equiv, rtl,
  structure and crossings. The buffers now carry a ``_buffer`` suffix.
* The GDS rule depended on the DEF, which no rule writes, so make kept the GDS
  of the previous layout. It now depends on the final database.
* The drop on VSS was worst under the west bank of every pair (13.5 to
  14.8 mV against 6.9 to 11.2 mV under the east banks, and at most 9.5 mV on
  VDD). The west banks reach their M9 ground strap only through the M8 and M7
  runs of a 21.6 um mesh. The M8 and M9 mesh now has a 10.8 um pitch, and the
  drop fell to 0.98% (6.86 mV). M8 and M9 carry only supply, so routing is
  unchanged.
* In the shift mode the crossing search lists no reset crossing
  (``crossings.tsv`` holds only functional rows for the resets), so the
  shift entry matched nothing and was removed. The power workload now names
  the bench run in full.

Third run, ``signoff run signoff/fxe.toml -j 10 --record``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS fxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== =============== ===============
figure                     first run       third run
========================== =============== ===============
core                       180.36 x 129.06 180.36 x 134.19
utilization                59.5%           56.2%
setup slack at SS          +45 ps          +42 ps
hold slack at FF           +2 ps           +6 ps
port register skew         17.5 ps         23.8 ps
clock skew, latency at SS  37, 257 ps    3 8, 270 ps
clock slew at TT           33 ps           33 ps
static IR drop             see note        0.98%
power at TT (workload)     74.9 mW         74.8 mW
placed cells               44,804          41,590
router and deck violations 0               0
========================== =============== ===============

The first run stopped before power and IR drop. The second read 2.12% on
VSS on the frozen outline with the 21.6 um mesh. Power and IR drop rest on the abstract SRAM (3 mW counted for each bank) and
are estimates. The DRC deck judged 54 of the die's windows and left 41,387
markers in rules that stock blocks break too. The figures of the second run
are in ``runs/signoff.csv``. The project's own checks passed on the same
layout: all nine scan chains shift, utilization 56.16%, aspect ratio 1.344,
SLVT 7.8%, slice placement held, and the four-state check.

The run was then repeated from a clean checkout with ``make signoff``, which
rebuilt synthesis, every layout stage and the GDS, ran the whole sign-off and
the project's own checks, and proved the routed netlist equal to the RTL
(about 11 minutes on ten cores)::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS fxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN PASS: 9 chains
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
