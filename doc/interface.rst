Sancerre-FXE interface specification
====================================

The block ``fxe`` takes motion and depth samples on the tile stream from the
frame-buffer reader and gives source coordinates on the result stream to the
color warp unit. A configuration ring on its own clock sets the phase,
threshold, frame size and window base. The arithmetic behind each result is
given in the Sancerre-FXE specification, section Search arithmetic.

Ports
-----

=================== === ====== ========= ==========================================
port                dir width  clock     use
=================== === ====== ========= ==========================================
clk_core            in  1                core clock, 1.0 GHz (10 ns in shift)
clk_ring            in  1                ring clock, 50 MHz
rst_core_n          in  1      async     core reset, active low
rst_ring_n          in  1      async     ring reset, active low
tile_tvalid         in  1      clk_core  tile stream valid
tile_tready         out 1      clk_core  tile stream ready (registered)
tile_tdata          in  128    clk_core  four samples
tile_tlast          in  1      clk_core  last beat of a tile's refill
tile_tuser          in  2      clk_core  bit 0 start of frame, bit 1 eye
result_tvalid       out 1      clk_core  result stream valid
result_tready       in  1      clk_core  result stream ready
result_tdata        out 128    clk_core  four results
result_tlast        out 1      clk_core  last beat of a tile
result_tuser        out 2      clk_core  bit 0 start of frame, bit 1 eye
ring_in_data        in  1      clk_ring  ring data from the previous node
ring_in_shift       in  1      clk_ring  shift qualifier
ring_in_update      in  1      clk_ring  update pulse
ring_out_data       out 1      clk_ring  ring data to the next node
ring_out_shift      out 1      clk_ring  shift qualifier, passed on
ring_out_update     out 1      clk_ring  update pulse, passed on
scan_en             in  1                scan shift enable (0 in functional use)
scan_in             in  9                chains 0 to 7 on clk_core, chain 8 on clk_ring
scan_out            out 9                chain outputs
=================== === ====== ========= ==========================================

Every output is driven by a register, and every input is registered before
it reaches logic, except the clocks, the resets (which pass synchronizers)
and the scan inputs.

Tile stream
-----------

The tile stream is AXI4-Stream without ``tkeep`` or ``tstrb``. A beat carries
four samples: sample ``m`` (0 to 3) in bits ``32m+31 : 32m``, and within a
sample motion x in bits 10:0, motion y in bits 21:11 and depth in bits 31:22.
Sample ``m`` is window column ``c0 + m`` of one window row.

Tiles come in raster order, and each tile's data is one refill.

* The first tile of each tile row (``tx = 0``) is a full reload of 128 beats.
  Beat ``n`` carries row ``r = 2 (n >> 4) + (n & 1)`` and columns
  ``c0 = 4 ((n >> 1) & 7)`` to ``c0 + 3``. Rows are sent in pairs, with the
  beats of the even and the odd row alternating, so the two SRAM banks are
  written in parallel.
* Every later tile is a step refill of 16 beats. Beat ``n`` carries row
  ``r = n`` and the four new columns, 28 to 31 of the new window.
* ``tile_tlast`` is set on the last beat of each tile (beat 127 or 15). The
  loader ends a refill at the beat that carries ``tile_tlast``. A reader that
  sends another count gets an undefined window up to the next full reload,
  but never a hang.
* ``tile_tuser[0]`` (start of frame) is set on the first beat of a frame and
  on no other beat. ``tile_tuser[1]`` (eye) is taken from the start-of-frame
  beat and repeated on the result stream for the whole frame. It is ignored
  on every other beat.
* Window samples that lie outside the frame are edge copies, which the reader
  supplies.

The loader takes at most one beat every two cycles during a refill, and
``tile_tready`` is low between refills while the lanes search.

Result stream
-------------

Beat ``q`` (0 to 63) of a tile carries pixels ``4q`` to ``4q + 3`` of the
tile in raster order (pixel ``n`` is column ``n & 15``, row ``n >> 4``).

* ``result_tlast`` is set on beat 63 of every tile.
* ``result_tuser[0]`` is set on the first beat of a frame.
* ``result_tuser[1]`` is the frame's eye on every beat.
* A beat that is offered is held unchanged until it is accepted.

Results come in tile order, and within a tile in pixel order.

Result word
~~~~~~~~~~~

Result ``m`` of a beat is in bits ``32m+31 : 32m``:

===== ==========================================================
bits  field
===== ==========================================================
14:0  source x, unsigned 12.3 pixels
15    edge flag from release 1.1, zero in release 1.0
30:16 source y, unsigned 12.3 pixels
31    disocclusion flag
===== ==========================================================

The edge flag is 1 on a found result (bit 31 clear) when the refinement trip
gave a new position outside the tile's clamp range on either axis, so that
the clamp and not the search set the position. The bound that acted may be
the window's edge or the frame's, so a flagged result need not lie on the
frame's edge.

* A new position exactly on a bound (``n = L`` or ``n = H``) is not clamped,
  and the flag is 0.
* A clamp on trip 1 or 2 alone leaves the flag at 0.
* A disoccluded result (bit 31 set) carries 0 in bit 15, even when its
  refinement trip was clamped.

The Sancerre-FXE specification gives the clamp range in section Frame, tiles
and window and the rule in section Result word. In release 1.0 bit 15 is
always zero.

Configuration ring
------------------

The ring node holds a 47-bit segment, a copy of it in shadow registers, and
passes the ring on. The inputs are registered on every ``clk_ring`` edge.

* On an edge where the registered ``ring_in_shift`` is high, the registered
  ``ring_in_data`` enters at segment bit 46, every bit moves down by one, and
  segment bit 0 goes to ``ring_out_data``.
* On an edge where the registered ``ring_in_update`` is high, the segment is
  copied into the shadow registers.
* ``ring_out_shift`` and ``ring_out_update`` repeat the registered inputs, so
  all three outputs lag the inputs by two ring cycles, and the next node sees
  the data with its qualifier.

To program the node alone, the host shifts 47 bits, field bit 0 first, and
then pulses ``ring_in_update`` for one ring cycle with ``ring_in_shift``
low. The bits shifted out meanwhile are the previous segment, bit 0 first.

Fields
~~~~~~

========= ======================================== ======= ==============
bits      field                                    reset   meaning
========= ======================================== ======= ==============
7:0       phase, unsigned 0.8                      0       0 (see below)
19:8      residual threshold, steps (1/8 pixel)    16      2 pixels
27:20     frame width in tiles, minus one          134     135 tiles
35:28     frame height in tiles, minus one         134     135 tiles
41:36     window base x, signed samples            -14     saturated to -27 .. 0
46:42     window base y, signed samples            -6      saturated to -11 .. 0
========= ======================================== ======= ==============

The segment and the shadow registers reset to these values on a ring reset.
From release 1.2 the phase resets to 0. In releases 1.0 and 1.1 it resets
to 128 (0.5), and every other reset value is the same in all three releases.

A frame that starts before the host has programmed the ring runs with the
reset values. With phase 0 every scaled vector is zero, so each result is
its output pixel's own position (source x and y equal to the pixel's x and
y in 12.3), found and not disoccluded, with the edge flag clear. The frame
is shown unextrapolated.

Updates and frames
~~~~~~~~~~~~~~~~~~

The shadow registers are written at the ring edge after the one that samples
``ring_in_update`` high. The core copies them into a pending set at the third
rising ``clk_core`` edge after that ring edge, or at the fourth when the
synchronizer resolves late. The pending set becomes the active set when the
dispatcher starts a frame, so a frame runs with one whole configuration and
never with a mix of two. The dispatcher starts a frame one core cycle after
the start-of-frame beat has been accepted if the previous frame has left the
lanes, and otherwise as soon as it has. A start-of-frame beat that abandons a
frame in progress starts its frame at the fourth core edge after the edge that
accepted it, whether or not a result beat of the old frame is held.

Requests that meet
~~~~~~~~~~~~~~~~~~

Update and shift on the same edge
  The shadow registers get the segment as it was before the shift, and the
  shift still takes place. When the update comes with the last of 47 bits,
  the shadow registers therefore get bits 45:0 of the new segment above bit
  46 of the old one, and a later update alone takes the whole new segment.

Update against a frame start
  Core edges are counted from the ring edge that writes the shadow registers,
  the first edge after it being edge 1 and the last one before it edge 0. A
  start-of-frame beat accepted at edge ``k`` gives the following, with the
  previous frame gone or with a frame in progress that it abandons.

  ================= ================= ===============================================
  ``k``, gone       ``k``, abandoning the frame runs with
  ================= ================= ===============================================
  2 or less         -1 or less        the configuration before the update
  3                 0                 either one, as the synchronizer resolves
  4 or more         1 or more         the updated configuration
  ================= ================= ===============================================

  At ``k = 2`` the copy into the pending set and the frame start fall in the
  same core cycle, and the frame takes the pending set as it was before the
  copy. An update that a frame misses applies to the next frame.

Core reset while the ring answers an earlier one
  A core reset that acts while the ring's answer to the previous reset's
  request is in flight discards that answer. The reset's own stretch holds the
  request low for at least 128 core cycles, more than five ring periods, so
  the ring node sees the request fall and rise and answers again.
  ``tile_tready`` stays low until the shadow registers have been copied into
  the pending set after the last request has risen (section Resets gives the
  timing and the copies that end the wait), and the first frame runs with
  the shadow registers as that copy found them.

Resets
------

No port accepts a transfer while the logic behind it is in reset. A reset
acts only if a rising edge of its own clock samples the pin low, so a pulse
lasts at least one period of that clock.

Core reset alone (``rst_core_n``):

* ``tile_tready`` and ``result_tvalid`` are low from the third rising edge
  of ``clk_core`` after ``rst_core_n`` falls (two synchronizer stages and the
  synchronous reset), and stay low for the reset and its 128-cycle stretch.
* The frame in progress is abandoned. No result of it appears afterwards,
  even a beat that was offered and not yet accepted.
* After the stretch the core requests the configuration from the ring node
  and keeps ``tile_tready`` low until the shadow registers have been copied
  into the pending set after the request has risen. That copy is normally
  the ring's answer. The request rises at the 131st ``clk_core`` edge after
  the release at the pin (two synchronizer stages, the stretch and one
  register). The ring node answers at its third rising edge after the
  request, and ``tile_tready`` rises at the fifth core edge after that
  answer. With the ring at 50 MHz this is core edge 176 to 196 after the
  release at 1.0 GHz, and 184 to 208 at 1.2 GHz. Each synchronizer that
  resolves late adds one edge. An update, or a ring reset, ends the wait as
  well, and the first frame runs with the shadow registers as that copy
  found them.
  The pending set and the active set reset to the defaults (phase 0 from
  release 1.2), but that copy overwrites the pending set before
  ``tile_tready`` rises, so no frame runs with them.
* The loader then accepts and drops beats until one carries start of frame.
* The ring node and its outputs are not affected.

Ring reset alone (``rst_ring_n``):

* ``ring_out_data``, ``ring_out_shift`` and ``ring_out_update`` are low from
  the third rising edge of ``clk_ring`` after ``rst_ring_n`` falls. The ring
  inputs are ignored until the reset has passed the synchronizer: the node
  acts on inputs sampled from the third ``clk_ring`` edge after
  ``rst_ring_n`` rises.
* The segment and the shadow registers return to their reset values. The
  core copies the defaults into the pending set when the reset acts or
  after the ring's first cycle after it, so a frame that starts during the
  ring reset runs with the previous set or with the defaults. The frame in
  progress keeps its active configuration, and the defaults take effect at
  the next frame start after the copy.
  From release 1.2 that frame runs at phase 0, so its results are the pixels'
  own positions. The segment shifted out after the reset is the reset
  values, bit 0 first, with bit 7 low.
* The tile and result streams are not affected.

When both resets are asserted together, the core keeps ``tile_tready`` low
after its stretch until the shadow registers have been copied into the
pending set after its request has risen, which happens once the ring node
is out of reset.

Where requests meet
-------------------

============================================ ===================================================================
case                                         outcome
============================================ ===================================================================
refill against in-flight SRAM reads          The refill starts after the last read of the tile. The SRAM pins
                                             belong to the lanes or to the loader, never to both.
configuration update during a frame          The pending set changes, the active set does not. The update
                                             takes effect at the next frame start.
update in the same cycle as a frame start    The frame takes the pending set as it was before the copy. The
                                             update takes effect at the frame after (section Configuration
                                             ring gives the core edges).
result_tready low at lane exit               Room was reserved at insertion, so every result in flight has a
                                             buffer entry. Insertion stops when the credits run out.
start of frame in mid-frame                  The old frame is abandoned. A result beat that is offered when the
                                             start-of-frame beat is accepted, or is first offered in the next
                                             cycle, stays until it is accepted. The results behind it are
                                             dropped, and all credits are free again once it has gone. The new
                                             frame starts with the start-of-frame beat. At most one beat of the
                                             old frame appears on the result stream after the start-of-frame
                                             beat has been accepted on the tile stream.
beat without start of frame between frames   Accepted and dropped.
ring update and shift on the same edge       The shadow registers get the segment before the shift, and the
                                             shift takes place.
core reset and ring answer in flight         The answer is discarded. The core reset is stretched, so the ring
                                             sees the request fall and rise and answers again, and the core
                                             waits for the first copy after that rise, normally that answer.
============================================ ===================================================================

Timing at the ports
-------------------

================ ======================== ===============================
interface        outside the block        reference
================ ======================== ===============================
tile stream      400 ps in and out        clk_core mean register arrival
result stream    450 ps in and out        clk_core mean register arrival
ring             50% of the ring period   clk_ring mean register arrival
scan             50% of the shift period  its chain's clock
================ ======================== ===============================

Inputs are driven by ``BUFx4_ASAP7_75t_L``. Output loads are 4 fF on the
tile stream, the ring and scan, and 10 fF on the result stream.

Release 3.0 runs ``clk_core`` at 833 ps in the functional mode. The budgets
outside the block stay at 400 and 450 ps, and the ring and scan keep their
periods. Its results reach the port one core cycle later than in release
2.0, 27 cycles after the pixel enters a lane (specification, section Output
credits), and a frame start waits one cycle more for the fill selectors to
empty. The protocol, the order of results and the abandon and flush rules
do not change.

Release 4.0 is the four-lane part at 1.0 GHz. Its ports, protocol, budgets
and result latency are those of release 2.0, and its pins keep release
1.2's edges, layers and order along each edge in an outline of its own
(integration notes, Release 4.0 at the ports). A tile takes about 230
cycles instead of 202, so the sustained rate is 1.10 pixels a cycle and the
peak 1.33 (specification, section Pixel dispatcher).

Release 5.0 is the four-lane part on half-width SRAMs at 1.0 GHz
(specification, section Release 5.0). Its ports, protocol, budgets and
result latency are those of release 4.0, and its pins are release 4.0's
pins in release 4.0's outline (integration notes, Release 5.0 at the
ports). The rates are release 4.0's, 1.10 pixels a cycle sustained and
1.33 peak.
