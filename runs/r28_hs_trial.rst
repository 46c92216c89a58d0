r28: release 3.0 trials at 0.833 ns, stage by stage
===================================================

Before the first release 3.0 layout we synthesized four versions of the RTL
at 0.833 ns with LVT and SLVT (``tools/synth_hs.tcl``) and took each through
the release 3.0 flow in its own folder (``build/hs/trial0`` to ``trial3``),
to see what each loop stage needs against the 803 ps that a stage has after
the 30 ps of setup uncertainty. Stage slacks come from
``scripts/report_stage_slack.tcl``, which groups every endpoint by the stage
whose logic ends at it (I1 ends at ``i2_*``, P2 at ``w_*``, W at the A
registers, A at the SRAM pins). Synthesis figures are with ideal clocks and
no wires. Placement figures are after the placement stage's setup repair,
with ideal clocks. Clock tree and routed figures are the flow's, with both
corners and modes loaded. All trials ran on four layout threads.

The versions:

* trial0, the release 2.0 RTL as it stands.
* trial1, release 2.0's lane with the new packer (result port from
  next-state flops, registered decodes, one more beat), the two-stage fill
  selector, four more credits and the loader's registered decodes.
* trial2, trial1 with a full rebalance of the lane: carry-save trees across
  I1 to I3, the P1 product in carry-save form with the target folded in,
  the clamp select in W and per-axis copies of the weights and digits.
* trial3, trial1 with a lean rebalance of the lane: the interpolation taken
  around bank 0's left sample with no bank swap, the rounding folded into a
  row, the farthest-sample compares side by side, the target folded into the
  P1 tree from the digits of the negated phase, P1 resolving bits 9:0 and P2
  the rest, and the bound tests as signs of their own sums.

Release 2.0 as built
--------------------

Release 2.0's own netlist (synthesized at 1.0 ns), timed at 0.833 ns with
ideal clocks and no wires, misses by up to 88.8 ps: I1 -83.4, I2 +21.5,
I3 -60.8, P1 -88.8, P2 -22.7 ps, and the fill selector -15.7 ps. The same
RTL synthesized at 0.833 ns (trial0) gains 110 to 150 ps a stage, mostly by
sizing and 10.6% SLVT, and the loop closes without a change to the RTL.
The plan's need of about 260 ps beyond rebalancing counted from release
2.0's netlist, which was sized for 1.0 ns.

Stage slacks
------------

Worst slack by stage, ps. A stage's worst path is 803 ps less the slack
(setup time and clock skew aside).

=============== ====== ====== ====== ====== ====== ====== ====== ====== ======
stage           trial0 trial0 trial0 trial1 trial2 trial2 trial3 trial3 trial3
                synth  place  route  route  synth  route  synth  place  route
=============== ====== ====== ====== ====== ====== ====== ====== ====== ======
I1              65.7   26.4   16.9   12.    181.9  57.    109.6  59.    35.
I2              79.2   25.5   22.7   20.    142.0  39.    81.7   49.    21.
I3              66.8   28.9   21.4   20.    195.2  68.    69.2   54.    32.
P1              52.3   29.3   20.7   23.    161.0  47.    158.5  49.    47.
P2              86.4   66.9   43.5   34.    170.0  84.    115.7  65.    55.
W               404.2  425.0  348.8  201.   466.1  248.   440.3  389.   307.
A               402.0  240.6  105.5  152.   413.6  136.   401.9  182.   113.
fill selector   103.8  43.5   24.5   20.6   89.3   15.    160.4  69.    63.
packer          108.2  63.0   16.2   39.    150.9  40.    155.9  92.    68.
=============== ====== ====== ====== ====== ====== ====== ====== ====== ======

Figures given to the ps only (``12.``) are read from the flow's report
columns cut to whole ps. The routed figures are not a measure of headroom:
the repair stops at its 10 ps margin, so every stage that synthesis left
under the margin after placement ends near it.

Flops, area, SLVT and power
---------------------------

=============================== ======= ======= ======= =======
figure                          trial0  trial1  trial2  trial3
=============================== ======= ======= ======= =======
registers (synthesis)           8,839   9,092   9,782   9,242
lane flops added a lane         0       0       138     30
synthesized cells               29,618  29,787  32,485  29,693
synthesized area, um2           11,685  11,735  12,203  11,763
SLVT share, synthesis           10.6%   9.2%    1.3%    3.8%
standard-cell area routed, um2  6,095.7 6,168.8 6,680.1 6,234.1
SLVT share routed               15.2%   11.7%   2.9%    4.8%
worst setup, flow, routed       +16.3   +12.7   +15.1   +20.0
hold buffers outside ports      2,279   2,384   2,810   2,637
logic power at TT, sign-off     n/a     14.95   17.60   see r29
=============================== ======= ======= ======= =======

Area and power goals are 6,300 um2 and 16.8 mW. Trial1's register count
is release 2.0's 8,839 with the packer's 158 and the other units' 95, and
trial3 adds the lean lane's 150.

Flops a lane by stage (register prefix), release 2.0 against trial2 and
trial3:

======= =========== ====== ======
prefix  release 2.0 trial2 trial3
======= =========== ====== ======
i1      41          57     41
i2      155         207    139
i3      111         101    121
p1      73          87     87
p2      67          89     89
w       63          69     63
all     866         1,004  896
======= =========== ====== ======

``p1`` includes ``phase_q`` in release 2.0 (8 flops), which trial3 replaces
with the phase digits. The A, R, read and write broadcast registers are the
same in all three.

Outside the lanes, the packer adds one beat entry (131 flops), one-hot
pointers and the decode registers (158 in all), the fill selectors add 44
flops a lane, the dispatcher's narrower per-lane constants save 135 and the
loader's decode registers add 10.

Decision
--------

* Trial0 shows that synthesis at the grade's period with SLVT closes the
  loop on its own, with 16 to 23 ps at routing (sign-off's timing on the
  routed trial0 read +17.8 ps setup and +7.4 ps hold), but with 15.2% SLVT
  and no room.
* Trial2 gives every stage 140 to 195 ps at synthesis, but its 690 lane
  flops and wider trees bring the routed area to 6,680 um2 and the logic
  power to 17.60 mW at TT (clock 4.49, sequential 8.48, combinational
  4.62 mW), over both goals.
* Trial3 keeps I1, P1 and P2 at 110 to 159 ps, I2 and I3 at 69 to 82 ps, with
  30 flops a lane and 28 um2 more at synthesis, and routes at 6,234 um2 and
  4.8% SLVT. The release 3.0 RTL is trial3's, and ``build/hs/pnr`` rebuilt
  from it gives the same ``final.def`` (sha256 ``324962f0a9ac692e...``).

Not done here: sign-off's timing and power of trial3 itself (run r29 judges
the same layout), hold in the trials beyond the buffer counts, and any
comparison of the routed trials by sign-off's extraction except trial0's.
Trial1's layout was overwritten once by a build from another netlist and
built again from its own netlist; its figures above are from the second
build.
