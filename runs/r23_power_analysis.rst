r23: where the power, hold buffers and area of release 1.2 go
=============================================================

Release 2.0 must bring logic power on the workload at TT to 14.0 mW and the
cell area to 6,000 um2. Before the first layout run of release 2.0 we broke
down the release 1.2 layout by cell class, unit, register group, clock gate
and hold cause. No flow or sign-off step was run for this record. The figures
come from the sign-off run folder ``build/signoff/fxe_eco2`` (verdict PASS,
level ``fxe_eco2``, judging ``build/eco2/pnr/final.def`` with SHA-256
``9c84f7f3941af704...``) and from that routed database. The scripts were run
at commit ``1dbd0aa``::

    python3 scripts/power_breakdown.py --signoff build/signoff/fxe_eco2 \
        --netlist build/eco2/pnr/final.v --out build/reports/eco2_analysis
    HOLD_DESIGN=build/eco2/pnr/final.def \
        HOLD_REPORT=build/reports/eco2_analysis/hold_buffers.rpt \
        openroad -no_init -threads 4 -exit scripts/report_hold_buffers.tcl

The first script reads the sign-off's per-instance power, its activity
annotation and its list of clock and sequential cells, with the routed
netlist and the Liberty files that the power step read. Its class totals
reproduce the sign-off's split exactly (clock 4.409, sequential 8.999,
combinational 3.033 mW, 16.441 mW of logic) and its cell area gives the
sign-off's 6,285.9 um2. The second script traces every hold buffer in the
routed database through the buffers in front of and behind it.

Power by class
--------------

=========================== ====== ======== ========= ======= ====== =====
class                       cells  internal switching leakage total  share
=========================== ====== ======== ========= ======= ====== =====
clock tree buffers          749    1.539    2.523     0.002   4.064  24.7%
SRAM clock cells            22     0.074    0.133     0.000   0.206  1.3%
clock gates                 77     0.067    0.071     0.000   0.138  0.8%
registers                   8,839  8.404    0.544     0.024   8.972  54.6%
hold buffers                2,992  0.192    0.053     0.003   0.249  1.5%
repair buffers              2,209  0.071    0.400     0.004   0.474  2.9%
scan enable tree            547    0.000    0.000     0.001   0.001  0.0%
port buffers                292    0.007    0.014     0.000   0.021  0.1%
enable muxes                4,260  0.022    0.008     0.004   0.034  0.2%
enable feedback inverters   707    0.000    0.001     0.000   0.001  0.0%
arithmetic                  3,046  0.270    0.309     0.010   0.589  3.6%
other combinational         15,210 0.551    1.094     0.019   1.664  10.1%
spare cells                 168    0.027    0.000     0.000   0.027  0.2%
logic                       39,118 11.223   5.150     0.067   16.441 100%
=========================== ====== ======== ========= ======= ====== =====

All figures are in mW. The SRAM clock cells are the bank clock buffers and the
``bank_delay`` cells of run r12. The report gives one internal figure per
flop, so the clock-pin part of the registers is a fit: a least-squares fit of
each ``SDFHx1`` flop's internal power against its CLK, D, QN and SI toggle
rates (8,809 flops, R2 0.994) gives 1.20 uW per flop clocked every cycle.
That puts 7.36 mW of the registers' 8.40 mW of internal power on the clock
pin and 1.05 mW on data. The QN nets switch 0.54 mW.

The 2,992 hold buffers are the 2,965 of the flow's hold repair and the 27
that the ECO of release 1.1 added (``eco1_hold*``).

Power by unit
-------------

A cell without an RTL name (buffers, logic, tree cells) is charged to the
units of the pins it drives, in proportion, through any buffers and logic
in between. The clock tree column holds the buffers of the tree up to each
register or gate.

=========== ========== ========= ========= ===== ===== =====
unit        clock tree registers hold      logic other total
=========== ========== ========= ========= ===== ===== =====
lane 0      0.487      1.015     0.066     0.398 0.128 2.093
lane 1      0.467      1.006     0.035     0.417 0.121 2.046
lane 2      0.453      1.014     0.056     0.422 0.115 2.060
lane 3      0.430      1.014     0.031     0.416 0.102 1.992
lane 4      0.479      1.004     0.039     0.406 0.144 2.072
loader      0.109      0.130     0.014     0.030 0.028 0.311
dispatcher  0.554      1.286     0.004     0.041 0.013 1.898
packer      1.001      2.416     0.005     0.160 0.188 3.769
ring        0.031      0.073     0.000     0.000 0.000 0.104
other       0.054      0.014     0.000     0.000 0.028 0.096
=========== ========== ========= ========= ===== ===== =====

"Logic" is arithmetic, enable muxes and other combinational cells. "Other"
is clock gates, SRAM clock cells, repair and port buffers and spares. The
packer spends more than any lane, almost all of it in clocking a beat buffer
that seldom loads.

Register groups
---------------

A group is the RTL register name without its bit index. The load duty of a
register on a gated clock is its gate's enable duty. For a register with a
hold mux, the script finds the cell at D (through buffers and inverters) and
any single-fanout cell in front of it that also takes the register's own
output back, and evaluates the hold condition over the static probabilities
of the other inputs, taken as independent. Two forms were found: the hold
term inside one AO cell (``AO332``, ``AO32``, ``AO21``), and a ``NOR2`` of
QN and the select feeding an ``AO331``. The tree column is each register's
even share of every tree buffer between it and its gate or the clock port.

The ten largest of the top 25 (``registers.tsv`` and ``register_groups.tsv``
hold all of them)::

    group                      flops     mW  clock pin mW  tree mW  clock                        load duty  Q changes
    u_packer.body_q             1834  2.200         2.155    1.000  free clk_core                    0.025      0.002
    u_packer.g_regroup.held_q     96  0.122         0.115    0.053  free clk_core                    0.282      0.020
    g_lane[0].u_lane.rd0_q        64  0.076         0.059    ...    g_lane[*].u_lane.u_gate_rd       0.754      0.064
    (the other nine read registers, 0.074 to 0.076 mW each)
    u_packer.head_data_q         128  0.064         0.047    ...    u_packer.u_gate_head             0.309      0.020
    u_ring.pending_q              47  0.060         0.056    ...    free clk_core                    0.023      0.000
    g_lane[1].u_fill.result       32  0.042         0.038    ...    free clk_core                    0.303      0.021

Lane stage registers come in groups of 10 to 17 flops, so with the lane
index folded the same list gives the candidates for a clock gate (free-running,
50 flops or more, loaded in under 10% of cycles):

================================================ ===== ===== ======== ===== =========
group                                            flops mW    clock    tree  load duty
                                                             pin mW   mW
================================================ ===== ===== ======== ===== =========
``u_packer.body_q`` (14 entries)                 1,834 2.200 2.155    1.000 0.025
``u_dispatcher.g_constants[*].origin_y_copy_q``  80    0.101 0.096    0.043 0.008
``u_dispatcher.g_constants[*].origin_x_copy_q``  80    0.097 0.094    0.046 0.006
``u_dispatcher.g_constants[*].max_y_q``          75    0.095 0.090    0.040 0.005
``u_dispatcher.g_constants[*].max_x_q``          75    0.095 0.090    0.042 0.006
``u_dispatcher.g_constants[*].threshold_copy_q`` 60    0.076 0.072    0.052 0.005
``u_dispatcher.g_constants[*].lo_x_q``           50    0.063 0.060    0.040 0.005
``u_dispatcher.g_constants[*].hi_x_q``           50    0.063 0.060    0.041 0.009
================================================ ===== ===== ======== ===== =========

The constant copies that load on ``consts_load`` are 600 flops (0.753 mW,
0.718 mW on the clock pin, 0.409 mW of tree). The groups under 50 flops
(``lo_y_q``, ``hi_y_q``, ``phase_copy_q``) load as seldom. ``flush_q`` and
``col_offset_q`` are the other 30 flops of ``g_constants``. By generate block,
three more free-running groups load in about 30% of cycles and nothing else
under 50%:

=========================== ===== ===== =========== ======= =========
block                       flops mW    clock pin   tree    load duty
=========================== ===== ===== =========== ======= =========
``g_lane[*].u_fill``        165   0.215 0.197       0.090   0.327
``u_dispatcher.g_lane[*]``  100   0.136 0.120       0.075   0.348
``u_packer.g_regroup``      99    0.126 0.119       0.053   0.297
``u_ring``                  153   0.070 0.066       0.037   0.085
=========================== ===== ===== =========== ======= =========

Clock gates
-----------

Enable duty is the static probability of ENA on the workload.

======================================== ===== ===== ============ ==========
gates                                    count flops enable duty  flop mW
======================================== ===== ===== ============ ==========
lane stage gates a, r, i1 to i3, p1, p2, 45    3,440 0.739 to     4.387
w, rd                                                0.754
lane SRAM write gates wr0, wr1           10    720   0.162        0.188
loader carry gates                       16    512   0.005        0.016
loader beat gates                        2     256   0.041        0.016
loader word gates                        2     144   0.162        0.043
loader stage gate                        1     131   0.087        0.016
packer head gate                         1     128   0.309        0.064
======================================== ===== ===== ============ ==========

Lane 0 runs at 0.754 and lanes 1 to 4 at 0.739. Every lane stage gate of a
lane has the same enable. The lane stage gates stay open three quarters of
the time, so gating within the lanes has little left to give.
``clock_gates.tsv`` lists each gate.

Hold buffers by cause
---------------------

Each hold buffer is traced back through buffers to the first other driver
and forward to every pin that is not a buffer input. The causes are taken in
this order: a chain from an input port or to an output port, a chain that
ends at an SI pin, a chain from an SRAM output, a chain to an SRAM input, and
a chain into a register's D whose launching registers (the start, or the
registers in the logic cone in front of it) include one on another clock
branch than the capturing register. A branch is a clock gate, or a clock
port for the free-running tree.

==================================== ======= ======= ========
cause                                buffers mW      um2
==================================== ======= ======= ========
port paths                           726     0.006   about 58
scan links within a branch           720     0.022   about 58
scan links across branches           90      (above) about 7
SRAM read registers                  115     0.012   about 9
SRAM inputs                          0       0       0
stage to stage across clock branches 1,269   0.204   about 102
other                                72      0.004   about 6
total                                2,992   0.249   240.5
==================================== ======= ======= ========

The area by cause is 0.080 um2 a buffer, from the class total. The power by
cause is a join of ``hold_buffers.rpt`` with the sign-off's per-instance
report. The read register buffers are those of run r12 exactly:
``g_lane[2].u_lane.u_bank0.u_ram`` with 65 and ``g_lane[0].u_lane.u_bank0.u_ram``
with 50. Of the stage-to-stage buffers, 1,079 sit between lane stage gates
(``p1`` to ``p2`` 369, ``i1`` to ``i2`` 187, ``i2`` to ``i3`` 179, ``i3`` to
``p1`` 167, ``r`` to ``i1`` 96, ``a`` to ``r`` 65, ``p2`` to ``w`` 16), 104
on the loader's word registers behind the free-running tree, 82 from the
loader stage gate and 4 elsewhere.
Every such chain starts at logic, not at a register. The hold buffers outside
port paths number 2,266, and they take 0.243 mW.

The script exits 1 when a buffer can't be traced or when the count outside
port paths exceeds ``HOLD_MAX_OUTSIDE_PORTS``. It was seen to fail twice:

* with ``HOLD_MAX_OUTSIDE_PORTS=2000`` on this database:
  ``FAIL 2266 hold buffers outside port paths, at most 2000 allowed``;
* on a scratch copy of the DEF in which the driver of ``tile_tuser_0_port``
  was cut off the net: ``FAIL 4 hold buffers could not be traced to a start
  and an end``.

With ``HOLD_MAX_OUTSIDE_PORTS=2266`` it passes. It gives the same counts when
it reads the sign-off's ``layout/final.odb`` instead of the DEF. The power
script exits 1 on a scratch netlist without ``hold2772``, which the power
report still lists.

Cell area by class
------------------

=========================== ====== ======= =====
class                       cells  um2     share
=========================== ====== ======= =====
registers                   8,839  3,222.0 51.3%
other combinational         15,210 1,332.3 21.2%
arithmetic                  3,046  573.2   9.1%
enable muxes                4,260  499.6   7.9%
hold buffers                2,992  240.5   3.8%
repair buffers              2,209  158.3   2.5%
clock tree buffers          749    116.4   1.9%
scan enable tree            547    40.7    0.6%
enable feedback inverters   707    30.9    0.5%
port buffers                292    29.8    0.5%
clock gates                 77     20.2    0.3%
spare cells                 168    18.4    0.3%
SRAM clock cells            22     3.5     0.1%
total                       39,118 6,285.9 100%
=========================== ====== ======= =====

An enable mux is the cell at a register's D that takes the register's own
output back, together with a single-fanout cell in front of it that also does
(4,260 cells for 3,088 registers). The feedback inverters are the inverters
from QN to such a mux that drive nothing else. Arithmetic is classified by
cell kind: ``FAx1`` (2,192), ``MAJx2`` (449), ``XOR2`` (224) and ``XNOR2``
(183). Half adders are not used by this netlist. An XOR outside an adder is
counted as arithmetic too. The enable muxes of ``u_packer.body_q`` alone take
362.3 um2 (1,098 ``AO331`` with a ``NOR2``, 466 ``AO332``, 253 ``AO32``), and
those of the 600 constant copies 52.5 um2 (mostly ``AO21``).

Planned changes and expected savings
------------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - logic power
     - cell area
     - rests on
   * - one gate per ``body_q`` entry (14 gates), by its write strobe
     - -3.0 mW
     - -130 to -170 um2
     - clock pin 2.155 mW and tree 1.000 mW, each cut to the 0.025 load
       duty; the hold terms go and the beat select stays
   * - one gate per lane for the 600 constant copies, by ``consts_load``
     - -1.1 mW
     - -50 to -75 um2
     - clock pin 0.718 mW and tree 0.409 mW cut to duty 0.006; the
       ``AO21`` hold muxes and their inverters go
   * - gates on ``g_lane[*].u_fill``, ``u_dispatcher.g_lane[*]`` and
       ``u_packer.g_regroup`` (optional)
     - -0.45 mW
     - -30 to -45 um2
     - clock pin and tree cut to a duty of about 0.3, and 44 um2 of muxes
   * - fewer hold buffers: gated subtrees balanced against the tree, scan
       links kept within a branch, the two early banks within the read limit
     - -0.05 to -0.10 mW
     - -60 to -110 um2
     - half to all of the 1,269 stage-to-stage buffers, the 90 cross-branch
       links and the 115 read register buffers
   * - synthesis settings for area off the critical paths
     - -0.05 mW
     - about -90 um2
     - 5% of the 1,905 um2 of arithmetic and other logic, an assumption
   * - recovery stage: downsizing, SLVT to LVT on paths with slack
     - under -0.05 mW
     - -20 to -40 um2
     - leakage is 0.067 mW in all, and the swap saves no area, so the
       saving is downsizing alone

Each gate adds about 0.003 mW and 0.26 um2, which the first two rows already
net out. The two planned gates bring logic power to about 12.3 mW, against
the goal of 14.0 mW. Without the optional gates the area rows add up to 350
to 485 um2, against the 286 um2 needed for 6,000 um2. The two gates alone
give 180 to 245 um2, so the area goal also rests on the hold buffers,
synthesis and recovery.

Not checked
-----------

* The clock-pin split of register power is a fit, not a figure of the
  report. Its residual is small (R2 0.994) but it is not a measurement.
* Load duties from static probabilities assume the inputs of a mux are
  independent. Where a select is the AND of two nets this can be off. The D
  against QN toggle rates, which bound the loads from below, agree in kind
  (0.002 changes a cycle for ``body_q``).
* A stage-to-stage chain through logic is charged to another branch when any
  register in its cone is on one. Which path the buffer actually serves was
  not timed; 25 of the 1,269 cones also hold launchers on the capturing
  branch.
* The savings are estimates from this layout. The new gates add scan links
  and stage-to-stage paths between branches (``u_fill`` to ``body_q``), and
  their hold buffers are not in the figures above. The tree share assumes
  the gates stand at the root of their subtrees.
* The SRAM power (28.2 mW in the abstract view plus 3 mW a bank) was not
  analysed and rests on the abstract model.
* No setup slack distribution was read, so the synthesis and recovery rows
  are assumptions to be replaced by the trial placement of release 2.0.
* The scripts have not yet been run on ``build/lp/pnr`` and
  ``build/signoff/fxe_lp``, which do not exist yet.
