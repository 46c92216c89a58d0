Clocking
========

The block has two clocks, ``clk_core`` at 1.0 GHz and ``clk_ring`` at
50 MHz, each with its own tree. Both trees start at their pins on the south
edge, between the two south SRAM pairs, and are built by the clock tree
stage of the layout after detailed placement.

Trees
-----

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Sinks
     - Clock gates
     - Buffers
     - Levels
   * - ``clk_core``
     - ``clk_core`` pin, south edge
     - 8,727 registers, 10 SRAM clock buffers
     - 77
     - 740, and 12 bank delay cells
     - 3 to 6
   * - ``clk_ring``
     - ``clk_ring`` pin, south edge
     - 107 registers
     - none
     - 9
     - 3

Buffers and levels are counted in the routed netlist of run r13, from the
clock pin to a register or bank clock pin, clock gates not counted as a
level. The trees are built from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f`` and
``BUFx16f``), with ``BUFx16f`` at the root. A leaf drives at most 24 clock
pins within 30 um, and the builder aims at 50 ps of slew at the register
pins at SS, which leaves room under the 60 ps limit at TT. Skew is bounded
to 20 ps. Without that bound the builder spends skew on timing, and the port
registers would drift from the mean arrival.

Clock wires are estimated on M5 during the stage (``set_wire_rc -clock
-layer M5``). The platform's single clock value is about 2.7 times the
resistance of M5, and it makes the builder insert more levels than the
routed tree needs. Clock nets route on M4 to M7.

SRAM clock pins
---------------

Left on the clock net, the ten ``fakeram_256x64`` clock pins would be
grouped by the builder into a macro tree of its own, whose arrival the
builder does not relate to the registers at all. Before the tree is built,
each bank clock pin is therefore moved to a ``BUFx12f`` of its own, placed in
the channel 3 um from the pin and named after the bank
(``g_lane[N].u_lane.u_bankB.u_ram_clock``), so it joins the lane's fence.
The builder takes the buffer input as one more register sink and balances
it with the registers around it. The bank clock pin carries 25 fF, so it
never shares a leaf with registers.

Bank clock lead
~~~~~~~~~~~~~~~

A bank clocked with its registers samples its inputs 50 ps after the edge
(the hold time of its view at every corner), while the registers that write
it (write data, address and enables) launch about 35 ps after theirs. On the
layout of run r10 the bank clock pins lay 9 ps after the mean of their
launching registers at SS and 11 ps at FF, and hold repair put 2,281 buffers
at the bank inputs, about 3 for each of the 740 input pins.

At a capture pin an earlier clock eases hold. A bank clocked ahead of its
launching registers therefore needs no hold delay at its inputs, and its read
data reaches the read register correspondingly earlier, so the read cycle
(the 218 ps access and the wire to the read register) gains that time. Only
the register-to-bank setup paths lose it, and those are short channel paths.
The lead is bounded as follows.

- Write lead, at least 45 ps at FF against the earliest launching register.
  The bank asks for 50 ps of hold and the clock for 10 ps of hold
  uncertainty. The 5% derates cost about 16 ps on two clock paths of about
  160 ps, and repair keeps 5 ps. The register gives back 35 ps (clock to
  ``QN`` of ``SDFHx1`` and its output inverter at FF). That leaves
  50 + 10 + 16 + 5 - 35 = 46 ps, and 45 ps is taken because the routed
  tree comes out a few ps earlier than the estimate.
- Read limit, at most 100 ps at SS against the earliest read register. The
  read register must hold the old data until the bank's next access, which
  the typical view gives as 196 ps at this slew and sign-off derates by 10%
  (177 ps). The clock derates take about 28 ps at SS, and the register's
  hold time and the uncertainty 17 ps, which allows about 130 ps on paper.
  The repair margins and the difference between the estimated and the routed
  tree take more: a bank 103 ps ahead of its read registers still took 50
  hold buffers there, so the limit is 100 ps.
- Setup at the bank inputs. The lead at SS is about 1.8 times the lead at
  FF, so 80 to 100 ps. The worst bank input had 233 ps of setup slack at SS
  before.

After the tree, and before repair, the clock stage finds for each bank the
registers that launch into its inputs and those that capture its read data.
It moves the bank clock buffer up the tree, one level at a time, to the net
that drives the buffer's present driver, until the bank clock pin leads the
earliest launching register by 45 ps at FF. A level is worth 20 to 45 ps, so
``BUFx2`` delay cells in front of the bank clock buffer then take back the
overshoot, one at a time, while the bank leads its earliest read register by
more than 100 ps at SS and the write lead still holds. The stage log lists
the levels, delay cells and arrivals of each bank, and
``scripts/report_bank_clock.tcl`` measures the result on the routed database.

Run r12 gives the figures below. The before column is run r11, the same
flow without the lead, in which the logic in front of the bank pins had just
been kept beside them (floorplan notes, section Legalization), so the bank
inputs took 4,165 hold buffers. The read cycle slack is the worst path
through the bank outputs, and the bank input slacks are the worst at any bank
input pin, both from the flow's timing on extracted wires. The other slacks
and the power (an estimate, from the workload run) are sign-off's. The worst
setup path of the block is lane arithmetic in both runs (an interpolation
product in lane 3 before, the carry chain into the phase scaling of lane 4
after), not a bank path, and the 16 ps between them come with the repair and
placement around those paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bank clock against its launching registers, mean (SS / FF)
     - +5 / +5 ps
     - -92 / -53 ps
   * - Hold buffers at the bank inputs
     - 4,165
     - 0
   * - Hold buffers, all
     - 6,891
     - 2,965
   * - Cells, taps and fill aside
     - 43,048
     - 38,914
   * - Standard-cell area
     - 6,584 um2
     - 6,263 um2
   * - Power (estimate)
     - 74.8 mW
     - 74.6 mW
   * - Read cycle slack at SS
     - 662 ps
     - 761 ps
   * - Bank input setup slack at SS
     - 212 ps
     - 282 ps
   * - Bank input hold slack at FF
     - 9.8 ps
     - 12.4 ps
   * - Setup slack of the block at SS, hold slack at FF (sign-off)
     - +45.8 / +6.8 ps
     - +29.5 / +7.2 ps

An earlier attempt hung each bank pin on the nearest free-running leaf after
the tree was built. Both banks of a pair then shared a leaf, the slew at the
bank pins rose to 200 ps, the registers on those leaves moved about 100 ps
late, and hold repair stopped at its limit of 7,666 buffers. The lead above
moves only the bank's own buffer, so no register leaf changes.

Clock gates
-----------

The 77 ``ICGx1`` cells (``fxe_clock_gate``) gate the data registers of each
lane stage and the loader's staging and carry registers. Each gate feeds a
subtree of its own, which the builder balances against the free-running
tree. A gate is reached about 170 ps before its last register, so the gate
cells themselves are the earliest clock pins of ``clk_core``. Valid bits,
trip counts and the other control registers stay on the free-running tree.

The builder balances a gated subtree only coarsely. The write gates of the
two south lanes (``wr0`` of lanes 3 and 4, ``wr1`` of lane 3) stand near the
clock pins, and their registers arrived 30 to 37 ps ahead of the mean at SS.
Their scan chain ends then sat 30 ps from the mean. After the tree, the stage
measures the mean arrival of the registers behind each gate at SS, and a gate
whose registers are more than 20 ps early gets one ``BUFx2`` in front of its
clock pin. This brought the earliest register from 231 ps to 253 ps against
a mean of 272 ps (placement estimates).

The gates take ``scan_en`` as test enable. From the tree on, the layout
reads the functional SDC and the shift SDC as a second mode with scenes at SS
and FF. In releases 2.1 to 5.1 neither SDC holds ``scan_en``, so the gated
registers and the paths from the port to the SE pins and test enables are
timed and repaired in both modes (Timing constraints, section Port budgets).
Releases 1.0 to 1.2 hold ``scan_en`` at 0 in the functional SDC and at 1 in
the shift SDC. With the test enable held at 1 the timer passes no clock edge
through a gate, so their layout releases the case analysis in the functional
mode and cuts the paths from the port there. The chain paths behind the gates
are then timed in that mode and repaired for hold at both corners. No path
from the port is timed in either of their sign-off modes.

Port registers
--------------

Port budgets count from the mean clock arrival at the registers. After the
tree the SDC is sourced again with ``::clock_tree_built`` set, and every
port delay is given against a reference pin, the register clock pin that
stays nearest the mean over the corners. Every signal port gets a ``BUFx4`` at its pin,
marked dont_touch, so that later repair keeps it. A scan input reaches the
first register of its chain through that buffer alone, and its hold is set
by how far that register's clock arrival lies from the reference pin.

Repair
------

Setup is repaired at SS and hold at FF in one session, with the LVT and
SLVT libraries of each corner and the typical SRAM view at both. The SRAM
view asks for 50 ps of hold at every input, which the bank clock lead
provides (section Bank clock lead).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup margin
     - Hold margin
   * - after the tree, on placement estimates
     - 10 ps
     - 5 ps
   * - on global routes
     - 5 ps
     - 8 ps
   * - on extracted detailed routes, hold only
     -
     - 5 ps

The last round is the first step of the ECO stage on the routed database
(see the ECO notes), on extracted wires, and the router then reroutes only
the nets it touched. On the long nets behind the
port buffers the flow's timing reads up to 14 ps more hold slack than
sign-off, because it loads a buffer with the whole wire. For that round the
registers that a data input port reaches get a hold uncertainty of 25 ps in
place of the clock's 10 ps, so the port paths keep 15 ps more than the rest
of the block.

Results
-------

Figures are from the whole sign-off run r13 (commit ``f53ec13``) on the
frozen outline, with extracted parasitics. Paths into and out of the SRAMs
rest on its typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean ``clk_core`` arrival at the registers
     - 284 ps
     - 210 ps
     - 170 ps
   * - Mean ``clk_ring`` arrival at the registers
     - 92 ps
     - 69 ps
     - 56 ps
   * - Port register furthest from the mean (limit 50 ps)
     - 14.6 ps
     - 12.6 ps
     - 12.4 ps
   * - Largest clock pin slew (limit 60 ps at TT)
     -
     - 33.7 ps
     -

The sign-off clock skew figure is 50 ps (38 ps in run r09, before the bank
clock lead). The flow's worst pair is a loader register against a lane's
write clock gate, one of the earliest sinks. The bank clock pins lie 53 ps
(FF) to 92 ps (SS) ahead of their launching registers on average, by design.
On the first routed layout (r06, before the outline was frozen) the mean
arrivals were 257, 191 and 154 ps and the port skew 17.5 ps.

Release 2.0
-----------

Release 2.0 adds 19 clock gates (one per beat-buffer entry of the packer,
one per lane for the dispatcher's constant copies), 96 in all, and its clock
stage (``flow/lp/clock.tcl``) differs from release 1.0's in three steps.

- Gated subtrees. After the tree the stage measures each gate's mean
  register arrival at SS against the registers of its own unit that are not
  behind it. A subtree more than 10 ps late gets a stronger gate (``ICGx2``
  to ``ICGx5``) and its gate moves up the tree, and one more than 10 ps
  early gets a ``BUFx2`` in front of its gate, which is taken out again if
  it leaves the subtree further off. This runs before the bank clock lead.
  Every gate stands at the root of its subtree, two to five buffers below
  the clock pin, so the 139 buffers behind the beat-buffer gates draw
  0.030 mW (run r25).
- Bank clock trim. The lead of a bank over its earliest read register moves
  10 to 30 ps with each step of the release 1.0 lead, so a bank over the
  100 ps read limit now gets a weaker clock buffer (``BUFx12`` down to
  ``BUFx3``, 3 to 10 ps a step), and where the 45 ps write lead at FF stops
  that, its lane's read gate is made stronger. On extracted wires the two
  banks that stood over the limit in release 1.0 lead by 99.6 ps (lane 2
  bank 0) and 87.6 ps (lane 0 bank 0), and no hold buffer stands at a read
  register.
- Margins and recovery. Routing keeps 5 ps of hold margin on global routes,
  as the routed round does (8 ps in release 1.0), and the port paths keep
  their 25 ps hold uncertainty. After the routed round a recovery stage
  (``flow/lp/recover.tcl``) downsizes cells and swaps SLVT for LVT on paths
  with more than 20 ps of setup slack at SS, with hold at FF kept. It
  resized 1,012 cells, swapped 521 SLVT cells to LVT and saved 24.9 um2.

The tree keeps release 1.0's slew aim. A tree sized to 65 ps at SS with 32
pins a leaf saved 56 buffers but raised the skew, took the hold buffers
outside the port paths from 1,654 to 2,231 and pushed five banks past their
bounds (run r25), so it was not kept.

The clock network draws 3.48 mW on the workload at TT, against 4.41 mW in
release 1.2 (run r25):

.. list-table::
   :header-rows: 1

   * - Branch
     - Buffers
     - mW
   * - Free-running ``clk_core``
     - 141
     - 1.268
   * - Lane read registers (``u_gate_rd``)
     - 63
     - 0.360
   * - Lane ``i2`` stage
     - 62
     - 0.311
   * - Lane ``i3`` stage
     - 32
     - 0.257
   * - Lane ``a`` stage
     - 36
     - 0.198
   * - Other lane stages (seven gates each)
     - 161
     - 0.632
   * - Packer beat-buffer entries (14 gates)
     - 139
     - 0.030
   * - Packer head, loader and dispatcher copies
     - 192
     - 0.069
   * - Free-running ``clk_ring``
     - 9
     - 0.004

Open in release 2.0: lane 1 bank 0 leads its read registers by 103.9 ps on
extracted wires, 3.9 ps over the limit (96.5 ps on placement estimates), with
no hold buffer at its read registers, and four banks lead their launching
registers at FF by 38.3 to 43.5 ps, under the 45 ps aim.

Release 3.0
-----------

Release 3.0 runs ``clk_core`` at 0.833 ns in the functional mode, and its
clock stage (``flow/hs/clock.tcl``) is release 2.0's. It has 108 clock
gates, twelve more than release 2.0: one per lane for each of the two fill
selector stages, one for the packer's added beat entry and one for the
packer's held results, which were on hold muxes.

The bank clock trim keeps the 100 ps read limit at SS and the 45 ps write
lead at FF on placement estimates. On the recovered database
(``scripts/report_bank_clock.tcl`` on ``9_recover``, run r29) the banks lead
their read registers at SS by 77.4 to 103.1 ps and their launching registers
at FF by 41.9 to 51.0 ps:

* lane 4 bank 1 leads by 103.1 ps and lane 4 bank 0 by 100.4 ps at SS, over
  the limit (on the tree's estimates both stood at or under it, so the trim
  left them);
* lane 0 bank 0 leads its launching registers at FF by 41.9 ps, under the
  aim (45.5 ps at the tree);
* the other seven banks are inside both bounds, against six in release 2.0.

Each bank sits between the two bounds with 5 ps or less to spare on
estimates, and extraction moves it by a few ps (lane 0 bank 0: 45.5 to
41.9 ps at FF), so a trim with
more margin on one bound would push the bank over the other. The R stage
keeps 443 ps of setup slack at 0.833 ns, and the hold buffer report finds no
hold buffer at a read register (14 at the SRAM inputs).

Release 4.0
-----------

Release 4.0 has 81 clock gates, fifteen fewer than release 2.0: the fifth
lane's eleven, its copy of the dispatcher's constants and three beat-buffer
entries of the packer. Its clock stage (``flow/l4/clock.tcl``) is release
2.0's with one step added after the bank clock trim.

In the four-lane floorplan the bank clock lead hangs the bank clock buffers
three or four levels up the tree, on nets that the south lanes' gates share,
and moved those gates by up to 20 ps after the gate balance (lane 2's I1
from -9.2 to -25.1 ps, lane 3's write gate of bank 1 from -6.1 to
-19.4 ps). The scan chains that end at the south edge end in these lanes, so
on the first routed layout the last register of chain 6 stood 30.7 ps ahead
of the mean clock arrival at SS (run r31). The stage now balances once more,
after the trim, the gates of every register that drives an output port or
takes an input port through buffers and inverters, the chains' ends
included and the scan enable left out. That is 14 gates, of which three
moved (lane 2's write gate of bank 1, lane 3's I1 and write gate of bank 1,
each by one ``BUFx2``). Port registers then stand within 19.7 ps of the mean
arrival at SS in the sign-off, and hold buffers outside the port paths fell
from 2,007 to 1,938 (run r32). A second balance of every stage gate after
the lead brought the gates back within 10 ps on estimates but gave more hold
buffers on routed wires (2,771 against 2,715 at the routed hold round), so
it was not kept (run r31).

On the recovered database (``scripts/report_bank_clock.tcl`` on
``9_recover``, the read lead taken to the mean of the read registers and the
write lead to the earliest launching register), the banks lead their read
registers at SS by 80.5 to 105.7 ps and their launching registers at FF by
38.3 to 54.3 ps:

================================= =============== ===============
point                             release 2.0     release 4.0
================================= =============== ===============
banks over the 100 ps read lead   2 (106.4,       2 (105.7,
at SS                             101.3 ps)       105.0 ps)
banks under the 45 ps write lead  4 (38.3 to      4 (38.3 to
at FF                             43.5 ps)        42.8 ps)
hold buffers at bank inputs       69              17
================================= =============== ===============

Both lane 0 banks lead their read registers by more than 100 ps. The read
cycle keeps 758.8 ps at SS, and no hold buffer stands at a read register.
The release 2.0 column is the same script on the release 2.0 database.

Release 5.0
-----------

Release 5.0 has release 4.0's 81 clock gates and sixteen SRAM clock pins,
two for each bank. Its clock stage (``flow/m32/clock.tcl``) is release
4.0's with the bank clock built for two halves and its steps in another
order.

One buffer a bank. The clock pins of a bank's two halves face each other
across the bank's channel. Before the tree both are moved to one
``BUFx12f`` placed in the channel between them and named after the bank,
which the builder balances as one register sink. The builder still hangs a
leaf buffer below it for each half, so right after the tree both pins go
back onto one of these leaves, placed between the pins, and the other leaf
is removed. One buffer then clocks both halves, and the lead moves them
together. Without this merge the first layouts kept a leaf for each half,
and in most of them hold repair put 12 buffers at lane 2 bank 0's read
registers (run r34).

Order. The stage runs these steps after the tree:

#. the bank clock lead, which moves each bank's buffer up the tree and adds
   delay cells (section Bank clock lead)
#. the bank clock trim, a weaker bank buffer or a stronger read gate until
   the bank is within the read limit (section Release 2.0)
#. the balance of every gated subtree, with release 2.0's threshold of
   10 ps

In release 4.0 the lead came after the balance, and it moved the south
lanes' stage gates by up to 20 ps (run r31). Here no step after the balance
moves a stage gate, so release 4.0's second balance of the port register
gates after the trim is neither needed nor run.

Leads after the trim. The stage's own figures on the final layout: the 8
bank buffers hang 3 levels up the tree behind 0 or 1 delay cells. A lead
never climbs onto the clock port's own net: in the layout of the first
sign-off one bank hung there, ahead of the root buffer, and the hand-off
models then stood 7 to 12 ps off flat timing (run r35). Every bank leads its
earliest read register at SS by 77.7 to 99.1 ps, inside the 100 ps read
limit. At FF six banks lead their earliest launching register by 45.1 to
54.4 ps. Lane 1 bank 0 and lane 3 bank 0 stay on a ``BUFx24`` and lead by
42.3 and 41.8 ps, under the 45 ps aim.

Port registers. ``make m32-port-skew`` finds every port register within
30 ps of the mean clock arrival of its clock. The furthest is +17.9 ps at
SS, +13.3 ps at TT and +10.5 ps at FF. The sign-off's clock check gives
14.9 ps at SS (run r35). Release 4.0 had 20.4 ps at SS with the same script
and 19.7 ps in its sign-off.

Hold buffers by cause (``make m32-hold-buffers`` on the routed
``final.def``):

==================================== ================= =============
cause                                release 4.0 (r32) release 5.0
==================================== ================= =============
port paths                           716               813
scan links                           655               740
SRAM read registers                  0                 0
SRAM inputs                          0                 4
stage to stage across clock branches 1,202             1,045
other                                81                175
all                                  2,654             2,777
outside port paths (target 2,100)    1,938             1,964
==================================== ================= =============
