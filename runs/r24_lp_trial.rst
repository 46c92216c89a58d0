r24: release 2.0 trial placements and clock trees, and the hold buffer target
=============================================================================

Release 2.0 is a new layout of the gated RTL (the release 1.2 sources with
the clock gate patch, copied to ``build/lp/src``) inside the outline and
pins of release 1.2. Before closure we ran the new flow on that RTL through
placement and the clock tree several times, in the trial folders
``build/lp/trial_a`` to ``build/lp/trial_k``, to settle the placement, the
clock tree and the target for hold buffers. Two trials (``trial_f`` and
``trial_k``) went on through routing and the routed hold round. All figures
are the flow's, on placement estimates unless a row says routed.

Synthesis
---------

Release 2.0 synthesizes with its own script, at high effort, so that cells
off the critical paths are sized for area. On the release 1.2 sources the
frozen script's medium effort gave 32,089 cells and 4,861.3 um2 of standard
cells, and high effort 31,619 cells and 4,815.8 um2 (0.9% less), with a worst
estimated slack of -74 ps against -89 ps before repair. The gated RTL at high
effort gives 28,931 cells, 4,583.6 um2, 96 clock gates and 5.6% SLVT, and
synthesis estimates that the clock is met with 5 ps to spare. The release 1.2
trials were written to ``build/lp/trial_synth_medium`` and
``trial_synth_high``, and the second folder was later overwritten by the
gated RTL, which the layout trials read.

Floorplan
---------

The floorplan stage reads the die from the DIEAREA of
``build/eco2/pnr/final.def``, the core from the extent of its rows, and the
295 signal pins with their layers, shapes and places, and stops if the die or
core it builds differs. Every trial built the die of 184.68 x 138.51 um and
the core from (2.16, 2.16) to (182.52, 136.35) um, as in release 1.2. The
macros, taps, lane fences and slice columns are those of release 1.0, and the
five ``w_edge_q`` registers now stand in their lanes' W columns
(``w.6``, index 0 in ``slice_sites.tsv``).

The spare field of release 1.1 is placed in the placement stage before
global placement: 21 clusters of 8 cells (168 cells) on the same targets,
each cell on the free site nearest its target and held there. The flops are
ordinary members of the free-running tree and of the scan chains. The list
in ``spare_cells.tsv`` has the same cells per region as
``eco/spare_cells.tsv``.

Legalizer moves
---------------

In release 1.0 the legalizer after global placement moved 138 cells more
than 10 um (run r11). The trials read the moves of each cell
(``reports/5_displacement.rpt``, now listing 400) and took the causes one at a
time.

========= =========================================================== ======= ======= =========
trial     change                                                      over    largest WNS
                                                                      10 um   move    placed
========= =========================================================== ======= ======= =========
r13       release 1.0                                                 138     44.5 um 0 ps
trial_a   write broadcast held from the placer's repair, one buffer   182     47.7 um -15.2 ps
          a lane at its channel mouth after global placement
trial_c   cells outside the lanes held to the band by a region, the   211     16.4 um -204.8 ps
          placer's own repair off
trial_d   as trial_a, with each lane's broadcast buffers spread       103     47.2 um -15.4 ps
          along its mouth
trial_e   broadcast buffers named for their lane                      34      44.5 um -19.1 ps
trial_f   the dispatcher's per-lane copies join their lane            12      55.7 um -8.1 ps
========= =========================================================== ======= ======= =========

* The first cause was the one that r11 named. Timing-driven placement
  buffered the loader's write broadcast along the straight line between the
  tops of the north channels, over the banks and the gaps between pairs. The
  144 nets that reach the fixed channel registers of two or more lanes are
  now held from the placer's repair, and after global placement each lane
  gets one ``BUFx2`` per net on the band side of its mouth. In trial_a the
  repeaters at the north edge were gone, but the dispatcher's per-lane column
  offsets and their increment gates took their place.
* Trial_c held every cell outside the lanes to the band and the south gap
  with a region. The placer then refuses the cells that its own repair adds,
  because they belong to no region and no row is left outside the regions,
  so the repair had to be turned off. The long moves went, but the placement
  missed the clock by 205 ps, and the clock stage needed 1,824 hold buffers
  and 8.6% SLVT to close it. We dropped the region.
* In trial_d, 59 of the 103 long moves were repair buffers that the repair
  after placement put on the broadcast trunks beside lane 1's buffers, inside
  its fence, where they belong to no lane. Named for their lane, like the
  bank clock buffers, the broadcast buffers draw those repair buffers into the
  lane (trial_e).
* The column offsets of ``u_dispatcher.g_constants[N]`` feed lane N's address
  logic at the outer end of its channel and their own increment. Placement
  set them and their gates in the north gaps. Registers outside the lanes
  whose loads all lie in one lane, and the dispatcher's per-lane copies by
  name, now join that lane before global placement (128 registers and 5
  gates a lane), and the lane regions fill to 71 to 72% of their rows
  (65 to 66% before).

Of the 12 long moves left in trial_f, one is a repeater of global placement
at the top of lane 1's channel (55.7 um) and eleven are cells of 10 to 13 um
inside the south and middle lane fences.

Clock tree
----------

The clock stage is that of release 1.0 with two changes.

* Gated subtrees. After the tree, each gate's registers are brought to the
  mean arrival at SS of the registers that they exchange data with. A late
  subtree gets a stronger gate (``ICGx2`` to ``ICGx5``) and then its gate
  moves up the tree, and an early one gets a ``BUFx2`` in front of its gate.
  One ``BUFx2`` moves a subtree by 25 to 30 ps at SS, so in trial_a six
  gates that stood 10 to 12.5 ps early ended 16 to 22 ps late. From trial_b on
  a delay cell that leaves the subtree further off is taken out again.
* Bank clock lead. The lead of run r12 moves a bank's clock by 10 to 30 ps a
  step, so in trial_a five banks ended 101.6 to 110.3 ps ahead of their read
  registers at SS with no room under the 45 ps write lead at FF. A bank over
  the read limit now gets a weaker clock buffer (``BUFx12`` down to ``BUFx3``),
  which moves it by 3 to 10 ps a step. Where the write lead stops that, the
  gate of the bank's read registers is made stronger. From trial_f on every
  bank ends within the limit, lane 2 bank 0 (109 ps in release 1.0) at 98.9 ps
  through ``ICGx2`` on lane 2's read gate::

      bank clock trim: g_lane\[2\].u_lane.u_bank0.u_ram BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, read gate ICGx2_ASAP7_75t_L, SS lead on read 108.7 to 98.9 ps, FF write lead 46.0 ps
      bank clock trim: g_lane\[4\].u_lane.u_bank0.u_ram BUFx12f_ASAP7_75t_L to BUFx8_ASAP7_75t_L, SS lead on read 105.6 to 98.2 ps, FF write lead 55.4 ps

Up to trial_h the reference of a gate was the mean of the free-running
registers of its unit. In the lanes that mean is set by the ``u_fill``
result registers in the band, which arrive some 30 ps after the lane's own
registers, so it said little about the paths into and out of a stage. From
trial_i the reference is the set of registers that launch into the gate's
registers or capture from them. The stage now writes the offset of every gate
before the repair and after it (``reports/6_clock_gates*.rpt``), and these
reports showed in trial_j that the bank clock lead moves whole branches. It
hangs each bank's clock buffer on a net three to five levels up the tree, and
on placement estimates that moved the subtrees around them by up to 30 ps: 1
gate was more than 10 ps off its neighbours after the balance and 36 after
the lead.

Trial_k therefore balanced the gates after the lead (37 gates changed, 8
left more than 10 ps off after repair). At the clock stage it needed 1,215
hold buffers against 1,568 in trial_i, but the routing stage added 1,063 and
the routed hold round 510, against 812 and 357 in trial_f, and the routed
database had 1,978 hold buffers outside the port paths and 6,029 um2 of
cells after recovery. The balance made against the lead on placement
estimates does not hold on routed clock wires, so the gates are balanced
before the lead, as in trial_i. Sign-off, run on trial_k after the target was
set, read +21.0 ps of setup at SS, +8.3 ps of hold at FF and 12.60 mW of
logic power.

The clock stage closed setup at SS and hold at FF in every trial.

Hold buffers by cause
---------------------

The hold buffers were counted by ``scripts/report_hold_buffers.tcl`` on the
clock stage and the routed databases. Release 1.2 is the count of run r23.

========================================== ======== ======== ======== ========= ======== =========
cause                                      1.0      1.2      trial_f  trial_f   trial_k  trial_k
                                           clock    routed   clock    routed    clock    final
========================================== ======== ======== ======== ========= ======== =========
port paths                                 513      726      763      888       559      839
scan links                                 359      810      153      572       170      634
SRAM read registers                        0        115      0        0         0        0
SRAM inputs                                0        0        0        8         0        2
stage to stage across clock branches       820      1,269    671      1,148     474      1,213
other                                      32       72       14       154       12       129
all                                        1,724    2,992    1,601    2,770     1,215    2,817
outside port paths                         1,211    2,266    838      1,882     656      1,978
========================================== ======== ======== ======== ========= ======== =========

At the clock stage the causes outside the port paths fell by 31% against
release 1.0, mostly on the scan links and the stage-to-stage paths. The
routing stage (hold margin 8 ps on global routes) and the routed hold round
of release 1.0, which release 2.0 runs as they are, then added 1,044 of
them. The largest groups in the routed trial are ``i2`` to ``i3`` (313),
lane ``w`` to the free-running tree (160) and ``a`` to ``r`` (140). The port
paths rose from 726 to 888, because their count follows the skew of the port
registers to the reference pin, which the plan leaves as it was.

Target
------

**Release 2.0 keeps at most 1,900 hold buffers outside the port paths in its
routed database, and none at the SRAM read registers.** That is the routed
trial's 1,882 rounded up, 16% below release 1.2's 2,266, and it was set
before closure. Recovery must not add hold buffers beyond this count.

Routed trial
------------

Trial_f went on through routing and the routed hold round with the release
1.0 route and hold stages. The router left no violations and no antenna
faults. The routed hold round added 357 cells (341 ``BUFx2``, 16 ``BUFx4``).
The standard cells take 5,983.9 um2 before recovery and fill, spares
included, and the core 54.11%::

    func  SS  setup WNS    33.6 ps  g_lane[1].u_fill.result[10]$_DFFE_PP_/D
    func  FF  hold  WNS     8.6 ps  g_lane[2].u_lane.wr0_data_q[52]$_DFF_P_/SI

Trial_g repeated trial_f from the same inputs, and its routed DEF was the
same byte for byte.

Not run
-------

* No sign-off check ran before the target was set. The bank leads are the
  flow's figures on placement estimates.
* The clock tree was not tried at another slew aim or cluster size before
  the target was set (run r25 tried one).
