Sancerre-FXE specification
==========================

Sancerre-FXE extrapolates a display frame from a quarter-resolution motion
field. For every output pixel it searches backwards for the source pixel
whose scaled motion vector lands on it, and it streams the source
coordinates to the color warp unit. The block is hardened as one flat ASAP7
level, ``fxe``, clocked at 1.0 GHz, with five search lanes and ten
``fakeram_256x64`` SRAMs. Ports, stream formats, the configuration ring and
the outcome of colliding requests are given in the Sancerre-FXE interface
specification. This document fixes the arithmetic, the memory layout, the
micro-architecture, the clocking and the floorplan.

Coordinates and formats
-----------------------

All positions are fixed point with 3 fraction bits of a pixel. We call this
unit a *step* (1/8 pixel). Because a sample covers 4 x 4 pixels, one step is
also 1/32 of a sample, so the same integer reads as pixel 12.3 or as sample
10.5. Sample ``k`` lies at pixel ``4k``, which is step ``32k``.

============== ======================================================= =====
quantity       format                                                  bits
============== ======================================================= =====
motion x, y    signed, steps                                           11
depth          unsigned, larger is farther                             10
phase          unsigned 0.8                                            8
weight         5 fraction bits of a sample coordinate                  5
result x, y    unsigned 12.3 pixels (steps)                            15
threshold      unsigned, steps                                         12
============== ======================================================= =====

A sample is one 32-bit word: motion x in bits 10:0, motion y in bits 21:11
and depth in bits 31:22.

Frame, tiles and window
~~~~~~~~~~~~~~~~~~~~~~~

A frame is ``H`` rows of ``W`` tiles, taken in raster order. A tile is 16 x 16
pixels, which is 4 x 4 samples. The configuration holds ``W - 1`` and
``H - 1`` (8 bits each), so a frame has 1 to 256 tiles a side. The frame
spans ``FW = 128 W`` steps in x and ``FH = 128 H`` steps in y.

Each tile ``(tx, ty)`` is searched inside a window of 32 x 16 samples whose
origin, in samples, is ``(4 tx + bx, 4 ty + by)``. The window base
``(bx, by)`` is programmed as signed 6-bit and 5-bit fields and saturated to
``-27 <= bx <= 0`` and ``-11 <= by <= 0`` when it is taken into the active
set, so that the tile itself always lies inside the window. The window
origin in steps is ``OX = 32 (4 tx + bx)`` and ``OY = 32 (4 ty + by)``, and
may be negative.

Inside the lanes every position is held in window steps, ``w = s - O``.
A whole bilinear footprint must fit in the window, so a position is legal
when ``0 <= wx <= 991`` and ``0 <= wy <= 479`` (integer sample at most 30 in x
and 14 in y). Window samples that lie outside the frame are edge copies,
which the frame-buffer reader supplies.

The clamp range of a tile is the intersection of the window and the frame,
in window steps::

    LX = max(0, -OX)        HX = min(991, FW - 1 - OX)
    LY = max(0, -OY)        HY = min(479, FH - 1 - OY)

Search arithmetic
-----------------

Output pixel ``(i, j)`` of the tile (``i, j`` from 0 to 15) has the target
``t = (8 i - 32 bx, 8 j - 32 by)`` in window steps. It does not depend on the
tile position, and it always lies inside the window and the frame.

The pixel makes three trips. Trip ``k`` (1, 2, 3) samples the field at
``w(k-1)`` and computes ``w(k)``, with ``w(0) = t``. Trips 1 and 2 are the
search steps and trip 3 is the refinement.

Sampling at ``w = (wx, wy)``:

* ``xi = wx >> 5`` and ``yi = wy >> 5`` are the integer sample, and
  ``fx = wx & 31`` and ``fy = wy & 31`` are the weights.
* The footprint is ``a = S(xi, yi)``, ``b = S(xi+1, yi)``,
  ``c = S(xi, yi+1)`` and ``d = S(xi+1, yi+1)``, where ``S(col, row)`` is the
  window sample.

Interpolation, for each motion component separately (all integer, exact
until the one rounding)::

    top    = 32 a + fx (b - a)                 16 bits signed
    bottom = 32 c + fx (d - c)
    sum    = 32 top + fy (bottom - top)        21 bits signed, 1/1024 step
    v      = (sum + 512) >> 10                 11 bits signed, steps

``>>`` is an arithmetic shift, so the rounding is half up (towards plus
infinity). The widths are those of the results, and each product needs one
bit more than its result. ``v`` always lies between -1024 and 1023.

Phase scaling and the new position::

    m  = v * phase                             19 bits signed
    dv = (m + 128) >> 8                        -1020 to 1019 steps
    n  = t - dv                                12 bits signed
    w(k) = min(max(n, L), H)                   per axis, with the tile's clamp range

The maximum is taken before the minimum, so an empty range (which a legal
configuration never gives) yields ``H``.

Disocclusion and fill
~~~~~~~~~~~~~~~~~~~~~

After trip 3 the residual is ``r = max(|wx(3) - wx(2)|, |wy(3) - wy(2)|)``
in steps. The pixel is disoccluded when ``r`` is greater than the programmed
threshold.

* Not disoccluded: the result is ``w(3) + O``, which always lies in the
  frame.
* Disoccluded: the result is the grid position of the farthest sample of the
  trip-3 footprint (read at ``w(2)``). The depths of ``a``, ``b``, ``c`` and
  ``d`` are compared in that order and a later sample wins only when its
  depth is strictly greater, so ties go to the earlier one. With the winner
  at footprint offset ``(ox, oy)`` (0 or 1 each), the result is
  ``(32 (xi + ox) + OX, 32 (yi + oy) + OY)``, with ``xi, yi`` taken from
  ``w(2)``, each axis limited to ``FW - 1`` and ``FH - 1``.

The fill position is never below zero, because ``w(2)`` lies in the frame
and ``OX`` and ``OY`` are multiples of 32, so only the upper limit is
applied. With edge copies outside the frame the upper limit never acts
either, since the edge sample and its copy have equal depths and the tie
goes to the sample inside the frame. It acts only when the reader sends
samples outside the frame that are not edge copies.

Result word
~~~~~~~~~~~

===== ==========================================================
bits  field
===== ==========================================================
14:0  source x, unsigned 12.3 pixels
15    edge flag from release 1.1, zero in release 1.0
30:16 source y, unsigned 12.3 pixels
31    disocclusion flag
===== ==========================================================

The edge flag tells the color warp unit that the clamp range, not the
search, set the position of a found result. It is set when the pixel is not
disoccluded and the new position of trip 3 lay outside the tile's clamp
range on either axis (``n < L`` or ``n > H``), so that ``w(3)`` was clamped.

* ``n = L`` and ``n = H`` lie inside the range and leave the flag clear.
* Only trip 3 counts. A pixel clamped on trip 1 or 2 whose trip 3 lands
  inside the range has the flag clear.
* A disoccluded result carries 0 in bit 15 even when trip 3 was clamped,
  because bit 31 already marks it and its position is the fill sample. The
  limit of a fill position to the frame does not set the flag either.
* The bound that acted may be the window's edge or the frame's. The frame's
  edge is the bound on each side where the window reaches past the frame.
  With the default base of (-14, -6) these are the low x side of the first
  four tile columns, the high x side of the last four, and the low and high
  y sides of the first and last two tile rows. At tile column 0 the frame's
  edge lies 448 steps inside the window's.

No other result bit, port, ring field or throughput figure changes with the
flag.

The reference model (``model/fxe_model.py``) implements exactly these steps
and the RTL matches it bit for bit. In release 1.1 the model and the RTL
are those of release 1.0 with the edge-flag patches in ``eco/``, which make
applies to a copy of the sources. Release 1.2 applies the phase patches of
``eco/`` after those, and changes only the phase's reset value from 128 to 0
(section Resets). Release 2.0 applies a clock gate patch after those, which
changes no behaviour at the ports and keeps the release 1.2 model and cases
(sections Pixel dispatcher and Output packer). Release 3.0, the 1.2 GHz grade, applies a patch of
its own after the clock gate patch. It keeps the results, the model and the
cases of release 1.2, moves the loop's arithmetic between stages, and adds
one cycle to the result latency (sections Search lane, Fill selector and
Output credits). Release 4.0, the four-lane part, applies one patch after
the clock gate patch that sets the top's ``LANES`` default to 4, and keeps
the results, the model and the cases of release 1.2 (section Pixel
dispatcher gives the four-lane rates).

Window memory
-------------

Each lane owns two ``fakeram_256x64`` banks. Bank 0 holds the even window rows
and bank 1 the odd rows. A word holds sample ``c`` in bits 31:0 and sample
``c + 1`` in bits 63:32. The word of window row ``r`` and column ``c`` lies in
bank ``r & 1`` at address ``32 (r >> 1) + ((c + offset) & 31)``, where
``offset`` is the column offset of the current tile. Columns 0 to 30 are
stored. Column 31 is never read, because a footprint never starts beyond
column 30.

A footprint at ``(xi, yi)`` is one read in each bank at the same column::

    bank 0 row address = (yi + 1) >> 1
    bank 1 row address = yi >> 1

When ``yi`` is even, bank 0 gives the top row and bank 1 the bottom row, and
when it is odd the roles swap.

Refills
~~~~~~~

Tiles come in raster order. The first tile of a tile row gets a *full
reload*: 128 beats, 16 rows of 8 beats, with the column offset reset to 0.
Every later tile moves the window right by 4 samples and gets a *step
refill*: 16 beats, one per row, that carry the four new samples ``N0`` to
``N3`` (new window columns 28 to 31). The beat order is fixed in the
interface specification.

The loader turns every beat into four words in the same way. It keeps a carry
register per window row holding the last sample it received for that row,
``C``. A beat with samples ``N0 .. N3`` whose first sample is window column
``c0`` gives the words of columns ``c0 - 1`` to ``c0 + 2``:
``(C, N0)``, ``(N0, N1)``, ``(N1, N2)`` and ``(N2, N3)``, after which the carry
becomes ``N3``.

* Full reload: beat ``k`` of a row has ``c0 = 4 k``. Its first word (column
  -1) is not written for ``k = 0``, so a row gets 31 words.
* Step refill: the offset first becomes ``offset + 4`` (mod 32), and
  ``c0 = 28`` in the new window. The four words are columns 27 to 30, which
  land on physical columns ``O + 31``, ``O``, ``O + 1`` and ``O + 2`` of the
  old offset ``O``.

Each bank takes one write per cycle. Consecutive beats alternate between the
banks (the beat order is chosen so), and each bank writer needs four cycles a
beat, so the loader takes a beat every two cycles. A step refill writes 32
words a bank in about 34 cycles and a full reload 248 words a bank in about
260 cycles.

Micro-architecture
------------------

Search lane
~~~~~~~~~~~

A lane is a loop of eight stages, SRAM read included. Eight slots circulate,
one in each stage, and never stall. Every cycle the slot in stage W either
goes round again, leaves with a result, or takes a new pixel from the
dispatcher.

===== ============================================================= ==============================
stage work                                                          registers at its start
===== ============================================================= ==============================
A     bank rows and physical column, refill mux, drives SRAM pins   ``a_*`` slot state
R     SRAM access (218 ps typical)                                  ``r_*`` slot state
I1    bank swap by ``yi`` parity, ``b - a`` and ``d - c``, times fx ``rd0_q``, ``rd1_q``, ``i1_*``
I2    ``top``, ``bottom``, ``bottom - top``                         ``i2_*``
I3    times fy, sum, round                                          ``i3_*``
P1    times phase                                                   ``p1_*``
P2    round, ``t - dv``, clamp                                      ``p2_*``
W     slot update, trip count, result on trip 3                     ``w_*``
===== ============================================================= ==============================

The slot state that every stage carries is valid, trip (1 to 3), the target
``t`` and the sampling position ``w``. On trip 3 stage I1 also picks the
farthest sample of the footprint (2 bits), which travels on to W. At W a slot
on trip 1 or 2 goes round with ``w(k)`` as its new position. A slot on trip
3 leaves: ``w(3)``, its position ``w(2)`` and the farthest-sample index go to
the fill selector, and the slot is free in the same cycle. A flush clears
every slot, including a pixel inserted in the same cycle. Each lane registers
the phase once ahead of its P1 multiplier.

From release 1.1 stage P2 also registers whether the unclamped new
position lay outside the clamp range on either axis (``w_edge_q``), and a
slot that leaves on trip 3 passes this bit to the fill selector with the
rest.

From release 3.0 the same sum is formed in other stages, so that each
stage fits the 0.833 ns period. Stages A, R and W are unchanged.

===== ==================================================================
stage work in release 3.0
===== ==================================================================
I1    sample differences around bank 0's left sample, with no bank swap,
      and the farthest-sample compares side by side
I2    the two row values, each one product of fx and one add, with the
      rounding 512 folded in
I3    times v, the weight of bank 1 (the bottom row, or the top row for
      an odd row)
P1    one tree for ``256 t + 127 - v phase`` from the radix-4 digits of
      the negated phase, resolved up to bit 9
P2    the upper words and the low carry give the new position, each bound
      test is the sign of a sum of its own beside it, clamp
===== ==================================================================

The lane no longer registers the phase ahead of P1. It keeps the radix-4
digits of the negated phase instead, loaded from the dispatcher's copy with
every slot that enters P1. The phase only changes while the lanes are empty,
so the digits always hold the current phase.

A read and a write never meet on a bank, so the word that an SRAM returns
during a write is never used.

All lanes run in lockstep with the same slot in the same stage. A pixel
inserted at W in cycle ``T`` reads the SRAM in cycles ``T+1``, ``T+9`` and
``T+17``, leaves at W in cycle ``T+24``, and its slot can take a new pixel in
that same cycle. A lane therefore finishes a pixel every three cycles, and
``L`` lanes give a peak of ``L / 3`` pixels per cycle, 5/3 at five lanes.

Data registers are gated by ``fxe_clock_gate`` with the valid bit of the
slot that enters the stage as enable and ``scan_en`` as test enable. The
valid and trip bits, the counters and every other control register are on the
free-running clock and reset synchronously. Data registers qualified by a
valid bit are not reset, because ASAP7 scan flops have no reset and a reset
gate on every data bit costs area and time for no function.

Fill selector
~~~~~~~~~~~~~

One per lane, at the lane exit. In one cycle it computes the residual, the
disocclusion flag and the result word, which it registers. It therefore adds
one cycle between the lane exit and the packer. From release 1.1 it writes
the lane's edge bit into bit 15 of the result when the pixel is not
disoccluded. The packer passes bit 15 on like every other result bit.

From release 3.0 the fill selector has two register stages. The first
holds the residual compares, which test the exit position against bounds
formed from the previous position and the threshold alone, the fill
position and its frame-limit bit, and the exit position as it came. The
second forms the search result and selects the result word. The dispatcher
passes the origin in samples, the frame size in tiles and the threshold
saturated at 1023, which a residual never exceeds. A result therefore
reaches the packer two cycles after the lane exit.

Pixel dispatcher
~~~~~~~~~~~~~~~~

The dispatcher is the one control unit. It holds the active configuration,
counts tiles and frames, tells the loader which refill to do, inserts pixels
and keeps the output credits.

* Pixels of a tile are numbered in raster order (pixel ``n`` is ``i = n & 15``,
  ``j = n >> 4``). Group ``g`` is pixels ``L g`` to ``L g + L - 1`` of a lane
  count ``L``, and lane ``l`` takes pixel ``L g + l``. With ``L`` = 3 or 5 the
  last group of a tile holds one pixel only.
* A group is inserted when the slot that reaches W next cycle is free in
  every lane and enough credits are free. The dispatcher mirrors each slot's
  trip count, so it knows this one cycle ahead and registers the insertion.
* After the last group of a tile is inserted in cycle ``T``, its last SRAM
  read is in cycle ``T+17``. From cycle ``T+18`` the SRAM pins belong to the
  loader, which writes the next tile's refill. The next tile's first group is
  inserted once the last word is written.
* At the end of a frame the dispatcher also waits until every slot and fill
  selector is empty, so that the next frame can take a new active
  configuration.
* Each lane reads its own copy of the active constants (phase, clamp range,
  threshold, origin and frame limits), which loads on ``consts_load`` once
  the lanes are empty after a tile or frame start. From release 2.0 each
  lane's copies are clocked through a clock gate enabled by
  ``consts_load``, because they load in under 1% of cycles.

At four lanes a tile of 256 pixels is inserted in 8 rounds of 8 groups, so
the last group goes in 175 cycles after the first. With the 18-cycle read
drain and a step refill of about 36 cycles, a tile takes about 230 cycles,
which is 1.11 pixels per cycle. At five lanes a tile is 52 groups (the last
holds one pixel) in 7 rounds, and takes about 202 cycles, 1.27 pixels per
cycle. The full reload of the first tile of a tile row adds about 230 cycles
once per 135 tiles at 2160 pixels, under 1%.

Output credits
~~~~~~~~~~~~~~

Room in the packer is reserved when a group is inserted. The dispatcher holds
credits counted in results. A group takes as many credits as it has pixels,
and a credit of four returns for every beat that leaves on the result stream.
The packer's buffer holds ``3 L`` beats, which is ``12 L`` results.

The loop is as follows. A group inserted in cycle ``T`` leaves
the lane in ``T+24``, the fill selector registers it in ``T+25``, the packer
puts it on the port in ``T+26``, and with ``result_tready`` high the beat
leaves at the end of ``T+26``. The credit pulse is registered into ``T+27``,
where the dispatcher adds it to the free count when it decides the insertion
for ``T+28``. Between ``T`` and ``T+27`` at most 12 groups are inserted (8 in
one round and 4 of the next), which is ``12 L`` results, so at four lanes
the credits never throttle the lanes while ``result_tready`` is high, nor at
three lanes, where a returned beat's four credits cover a group of three. At
five lanes a group takes five credits, and the 13th group of each tile finds
none left and one beat's four returned, so it waits one cycle for the next
beat. This costs one cycle a tile and is included in the measured throughput
(the workload run sees it 540 times). At five lanes a round of 8
groups is 40 results, 10 beats, which leave in 10 cycles of the 24 that a
round takes. When the warp unit stalls, insertion stops
and every pixel in flight still has room.

From release 3.0 the fill selector's second stage makes the loop one cycle
longer. A group inserted in cycle ``T`` is on the port in ``T+27``, its
credit pulse is registered into ``T+28``, and it is counted for the
insertion in ``T+29``. The credits grow to ``12 L + 4`` results and the
buffer to ``3 L`` beats besides the head register, so that the 13th group of
each tile still waits only one cycle (540 times on the workload, as in
release 2.0). At the end of a frame the dispatcher also waits for both fill
stages to empty.

Output packer
~~~~~~~~~~~~~

The packer collects the results of a group in pixel order and writes them to
the result stream, four results a beat. With four lanes a group is one beat.
With three or five lanes a result buffer regroups them. The buffer is a FIFO
whose head register drives the result ports. A beat that is offered
(``result_tvalid`` high) stays unchanged until it is accepted. The dispatcher
tags the groups with start of frame, end of tile and eye, and the packer
places the tags on the beat that holds the group's first result (start of
frame, eye) or last result (end of tile).

From release 2.0 each buffer entry is clocked through a clock gate enabled
by its own write strobe, and keeps its select between the two beats that can
arrive in one cycle at five lanes. An entry is written in about 2.5% of
cycles on the workload, so the gate saves its clock power and its hold
mux.

From release 3.0 ``result_tready`` and the abandon only select between two
next states that the packer has already formed, one for a head load and one
for none, in front of each register and of the head gate's enable. The count
is decoded into registers of their own (not empty, room for one beat, room
for two) loaded from the same next states, and the read and write pointers
are one-hot, so no decode of a register lies behind the port. ``result_tvalid``,
``result_tlast``, ``result_tuser`` and ``result_tdata`` come from flops that
drive only their pins. The entry gates open on a group's arrival for the free
entries it may fill, so their enables come from registers. None of this
changes the protocol at the port.

Tile loader
~~~~~~~~~~~

The loader takes the tile stream through a one-beat staging register, so
``tile_tready`` is registered. It holds a carry register per row and two
bank writers, one per bank, each of which takes one staged beat and writes
its four words in four cycles. Every lane's SRAMs get the same writes through
per-lane broadcast registers beside the SRAM pins. The staging, writer and
carry registers are clock gated.

From release 3.0 the decode of a frame's first beat, the writers' ready and
busy flags and a copy of the row bits for the carry gates are registered
from next-state values, so the word and carry gates take their enables from
registers and no cycle is added.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring node on ``clk_ring`` holds a 47-bit shift segment and the shadow
registers (the fields are listed in the interface specification). The core
domain copies the shadow registers into a pending set, which becomes the
active set at the next frame start.

* The ring node flips a configuration toggle whenever the shadow registers
  are written, in its first cycle after a ring reset, and in answer to a core
  request. The shadow registers change only in a cycle in which the toggle
  flips, and stay stable for at least one ring period afterwards.
* The toggle passes a two-flop synchronizer into ``clk_core``. A change of
  the synchronized toggle copies the shadow registers into the pending set
  (a qualified crossing). The copy is taken two core cycles after the toggle
  changes, well inside the ring period.
* After a core reset the core raises a request level, which passes a
  two-flop synchronizer into ``clk_ring``. The ring node answers a rising
  request with a toggle flip, so the core always gets the programmed values.

Clocks, resets and modes
------------------------

========== ============================ ========================= ============================
clock      functional period            shift period              domain
========== ============================ ========================= ============================
clk_core   1.0 ns                       10 ns                     everything but the ring node
clk_ring   20 ns                        20 ns                     ring node and shadow registers
========== ============================ ========================= ============================

The clocks are asynchronous to each other. Setup uncertainty is 30 ps on
``clk_core`` and 0.4 ns on ``clk_ring``, and hold uncertainty is 10 ps on
both.

Resets
~~~~~~

``rst_core_n`` and ``rst_ring_n`` are active low and may be asserted and
released at any time. Each passes a two-flop synchronizer in its own domain,
and every control register resets synchronously.

* The core reset is stretched inside the block to 128 core cycles after the
  synchronized release. The request level to the ring is low during the
  stretch, so after every core reset that acts the ring sees it fall and
  rise again (more than five ring periods against the three that the
  synchronizer and edge detector need).
* After the stretch the core keeps ``tile_tready`` low until the shadow
  registers have been copied into the pending set after the request has
  risen. That copy is normally the ring's answer, which takes about three
  ring periods. An update, or a ring reset, ends the wait as well, and the
  first frame runs with the shadow registers as that copy found them.
* A core reset abandons the frame in progress. The lanes, the packer buffer
  and the credits are cleared, ``result_tvalid`` and ``tile_tready`` are low
  during the reset, and after it the loader accepts and drops beats until one
  carries start of frame.
* A ring reset returns the shadow registers and the segment to their
  defaults and holds ``ring_out_*`` low. It clears the configuration toggle,
  which the ring node flips in its first cycle after the reset. The core
  copies the defaults into the pending set when the reset acts or after the
  ring's first cycle after it, so a frame that starts during the ring reset
  runs with the previous set or with the defaults. The defaults become
  active at the next frame start after the copy, and the frame in progress
  keeps its active configuration.
* From release 1.2 the phase resets to 0 (128 before), in the segment, the
  shadow registers, the pending set and the dispatcher's active phase. A
  frame run from the reset values is therefore unextrapolated: every scaled
  vector is zero, the first search step lands on the pixel itself, and each
  result is the pixel's own position, found, with the edge flag clear. The
  lanes' phase copies have no reset and load from the active phase at each
  frame start.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift`` mode both clocks run at
their shift periods, and ``scan_en`` selects the chains. In releases 2.1 to
5.1 ``scan_en`` is timed at its port budget in both modes, so the change between
shift and capture is timed at either speed. The block has full mux scan with
ASAP7 ``SDFH`` cells (QN only, so chains invert), inserted after the
floorplan and stitched by location after the first global placement: eight
chains on ``clk_core`` (``scan_in[7:0]``, ``scan_out[7:0]``) and one on
``clk_ring`` (``scan_in[8]``, ``scan_out[8]``). No chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` as test enable.

Sizes and margins
-----------------

* Throughput: peak ``L * 8 / 24`` pixels per cycle, 5/3 at five lanes, and
  about 1.27 sustained (see the dispatcher). The need of two 2160 x 2160
  panels at 90 Hz is 0.84 Gpixel/s, which is 0.84 pixel per cycle at 1 GHz.
* Three lanes peak at exactly 1.0 and sustain about 0.85, so they cannot meet
  the 1.33 target. The RTL accepts 3 to 5 lanes. The lane count was set to
  five from the first synthesis, which counted 25,381 cells at four lanes and
  32,071 at five (about 27,800 and 35,100 placed), because five are nearer the
  estimate of 50,000 placed cells.
* The read cycle carries the SRAM access of 218 ps, derated by 10% to 240 ps
  because the SRAM has only a typical view, the wire to the read register and
  its setup.
* Port budgets: the tile stream has 400 ps outside the block and 600 ps
  inside, the result stream 450 ps outside and 550 ps inside, less 30 ps of
  uncertainty and the derates.

RTL freeze and outline
----------------------

The RTL is frozen as of commit ``24178c4``, after the first full pass from
RTL to GDS and a whole sign-off run. That run called for no RTL change: setup
and hold are met at every corner, the crossings, structure and equivalence
checks pass, and the testbench covers more than 90% of the lines and branches.
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and it is recorded in the run records.

The outline was fixed at the same point. Standard cells, taps and macros fill
56% of the core on the routed design: 6,436.7 um2 of cells measured on that
pass, 90 um2 of taps and 7,022.4 um2 of SRAM need 24,203 um2. With the width set
by three SRAM pairs and two ring gaps (180.36 um), the core is 180.36 x
134.19 um, an aspect ratio of 1.344, and the die is 184.68 x 138.51 um. The
outline never grows. The derivation is in the floorplan notes, section
Outline.

Release 5.0
-----------

Release 5.0 is the four-lane part of release 4.0 with each window bank
built from two ``fakeram7_256x32`` half macros. The bank wrapper
``fxe_sram`` keeps its ports (``clk``, ``ce``, ``we``, ``addr[7:0]``,
``wdata[63:0]``, ``rdata[63:0]``), and one patch after release 4.0's
changes only its body. Both halves take the wrapper's address, clock, chip
enable and write enable, and each holds one sample of the word:

========== ============ =========== ==========
half       instance     word bits   sample
========== ============ =========== ==========
low        ``u_low``    31:0        ``c``
high       ``u_high``   63:32       ``c + 1``
========== ============ =========== ==========

The half macro behaves as the 256 x 64 bank does, on 32 bits:

* A write cycle also reads, and ``rd_out`` takes the word as it was before
  the write. The new word is read from the next cycle on.
* While ``ce_in`` is low, ``rd_out`` holds its last word and no write takes
  place.

A bank of two halves therefore returns exactly the words of a 256 x 64
bank in every cycle, and the window memory, the results, the model and the
cases are those of release 4.0. The kit's own Verilog model of the half
macro does not behave this way, so the testbench uses a model of our own
(verification notes, Release 5.0).
