Sancerre-FXE verification
=========================

The testbench ``fxe_tb`` (``tb/fxe_tb.sv``) drives one instance of ``fxe``
with its default lane count through its ports only, as the frame-buffer reader,
the color warp unit and the configuration host would. It was written from the
Sancerre-FXE specification and the Sancerre-FXE interface specification, and it
takes every expected result from the test cases in ``tests/cases/``, which the
reference model writes. The SRAMs are simulated with ``tb/fakeram_256x64.v``.

Testbench
---------

Each run reads one case: ``frames.hex`` (the 47-bit configuration segment of
each frame and the number of tile-stream beats sent for it), ``stim.hex``
(every tile beat) and ``expect.hex`` (all ``W * H * 64`` result beats of every
frame). A frame that is sent with fewer beats than a full frame is cut off by
the next start of frame, and only a prefix of its results may appear.

* ``clk_core`` runs at ``+period_ns`` (1.0 ns by default). ``clk_ring`` runs
  at 20.04 ns from an offset of 3.14 ns, so its edges walk across the core
  cycle instead of keeping one phase.
* Both resets are asserted together at power-on, and the core is released
  300 ns before the ring, so the core must wait for the ring node.
* The reader offers the case's beats in order. The warp-unit side drives
  ``result_tready``. Both change a fifth of a core period after the rising
  edge, and every handshake is sampled at the edge.
* The host programs a frame's segment before its start of frame: 47 shift
  cycles, bit 0 first, and a one-cycle update pulse. Inputs change 1 ns after
  the falling ring edge. When the next frame needs another segment, its bits
  are shifted in at once and the update is held back until the running frame
  has given its first result beat, so the update lands in the middle of it.
* A small model of the search arithmetic computes tile (0, 0) of a frame from
  its full reload. It checks itself against the case's first tile before it is
  used, and gives the expectations that no case holds: the
  default-configuration frame of the ring reset run and the one-tile frames
  of runs 6a and 6b.

Every run ends with ``BENCH PASS`` or with ``ERROR`` and ``BENCH FAIL`` at the
first fault found, and prints ``FIGURE cycles``. A watchdog fails the run after
6,000 core cycles without a transfer on either stream (waits for the ring or a
reset excepted) or after 4 ms of simulated time.

Checks on every run
-------------------

=============================================== ====================================================================
check                                           rule
=============================================== ====================================================================
result beats                                    All 131 bits of every accepted beat equal the expected beat. An
                                                unexpected, missing, reordered or extra beat fails. A start of
                                                frame may skip only frames that were cut off or reset.
position inside the frame                       Every result has ``x <= FW - 1`` and ``y <= FH - 1`` for the
                                                frame's own configuration.
offered beat held                               While ``result_tvalid`` is high and ``result_tready`` low, the
                                                beat stays unchanged and valid until it is accepted (not across a
                                                core reset).
restart                                         After a start of frame is accepted in the middle of a cut-off
                                                frame, at most one further beat of that frame is accepted.
core reset                                      ``tile_tready`` and ``result_tvalid`` are low from the third
                                                core edge after the assertion until 128 core cycles after the
                                                release. Beats accepted before that are still checked.
                                                Afterwards the first beat must carry start of frame.
both resets together                            ``tile_tready`` stays low while the ring node is in reset.
unknown control outputs                         After reset has acted, ``tile_tready``, ``result_tvalid``,
                                                ``result_tlast`` and ``ring_out_*`` are never X or Z, and an
                                                offered beat has no unknown bit.
ring outputs                                    ``ring_out_shift`` and ``ring_out_update`` equal the inputs two
                                                ring cycles earlier, and are low for inputs taken while
                                                ``rst_ring_n`` was asserted or in the first two ring cycles
                                                after its release. All three outputs are low from the third
                                                ring edge of a ring reset on.
ring data                                       The bits on ``ring_out_data`` while ``ring_out_shift`` is high
                                                are exactly the previous segment, bit 0 first, 47 of them, with
                                                one ``ring_out_update`` pulse per update.
=============================================== ====================================================================

Runs
----

These are the plusargs of the bench in ``design.json``. Each takes under
2 seconds in Verilator, about 5 seconds for all twelve.

The sign-off bench takes twelve runs at most, so the four directed tests (3b,
4a, 6a and 6b) follow the main test of runs 3a, 4 and 6. ``+test`` takes a
list, main test first, and each directed test can also run alone with its case
(``+test=reset_in_answer +case=reset``). Each prints ``COVER`` with the count
of the situation that it aims at, and fails when the count is zero. The ring
and reset tests aim from the ports: the bench records the time of every rising
edge of both clocks and the core edges at which ``tile_tready`` is high, and
uses the latencies of the interface specification, sections Configuration
ring and Resets.

== ======================================================== ============================================ ================================ ==================
#  plusargs                                                 drives                                       checks beyond the common ones    covers
== ======================================================== ============================================ ================================ ==================
1  ``+test=workload +case=workload``                        both eyes of the 2160 x 32 pixel strip,      ``FIGURE                         R1, R3
                                                            reader always valid, ``result_tready``       sustained_pixels_per_cycle``
                                                            high                                         (all pixels over the cycles
                                                                                                         from the first tile beat to
                                                                                                         the last result beat) and
                                                                                                         ``FIGURE
                                                                                                         peak_pixels_per_cycle`` (best
                                                                                                         96-cycle window)
2  ``+test=stalls +case=random                              ``result_tready`` high 65% of cycles at                                       R1, R9
   +seed=1``                                                random, reader gaps of 1 to 4 cycles
                                                            before a quarter of the beats
3  ``+test=long_stalls +case=random                         ``result_tready`` low for 200 to 800         at least one long stall and one  R1
   +seed=2``                                                cycles at random, reader gaps of 200 to      long gap happened
                                                            600 cycles, with the short gaps of run 2
3a ``+test=slow_reader,release_in_stall                     ``result_tready`` high 25% of cycles at                                       R1, S1
   +case=random +seed=7``                                   random, slower than the lanes, so the
                                                            credits run out and return one beat at a
                                                            time
3b ``release_in_stall``, after ``slow_reader`` in run 3a    two one-tile frames made of frame 0's first  both frames bit-exact with the   interface, where
                                                            tile, with ``result_tready`` low until 100   bench model. ``COVER             requests meet
                                                            cycles after ``result_tvalid`` rises, so     release_in_stall`` counts the
                                                            the lanes use every credit. The stream       beats that groups admitted in
                                                            then restarts for the first frame. In the    the stall added (3 at five
                                                            second, exactly four beats are taken and     lanes): the beats offered back
                                                            the stream stays low for 100 more cycles.    to back after the second stall,
                                                                                                         less those after the first
                                                                                                         minus four.
4  ``+test=core_reset,reset_in_answer +case=reset           short core resets (3.3 ns, between two       every frame after a reset is     R5, R6, R10
   +seed=3``                                                ring edges) after one and after two ring     bit-exact with the programmed
                                                            updates, then 40-cycle resets while the      segment, which differs from the
                                                            reader holds beat 40 of the second row's     defaults
                                                            full reload, after the first beat of a
                                                            step refill (slots still in flight), and
                                                            in the middle of the second tile. The
                                                            reader holds a beat valid through each
                                                            reset and offers the frame's start again
                                                            in the first cycle after it (after a
                                                            short reset, six beats of the old frame
                                                            first, which must be dropped).
4a ``reset_in_answer``, after ``core_reset`` in run 4       four pairs of core resets. The first is 40   ``tile_tready`` low from the     interface,
                                                            cycles long, and the second is asserted 2,   first reset until the ring edge  Configuration
                                                            12, 22 and 32 ns after the ring edge that    that answers the last request,   ring
                                                            samples the first one's request (the first   the start of frame accepted
                                                            ring edge after core edge 131 from the       within 10 core cycles after
                                                            release), as a 3.3 ns or a 40-cycle pulse.   that edge, and frame 0
                                                            The reader holds frame 0's start valid from  bit-exact with the programmed
                                                            the first reset on.                          segment. ``COVER
                                                                                                         reset_in_answer`` counts second
                                                                                                         resets that acted after the
                                                                                                         ring sampled the request and
                                                                                                         less than two ring periods
                                                                                                         after that.
5  ``+test=ring_reset +case=reset                           the ring programmed twice, a ring reset in   frame 0 unaffected, the next     R10
   +seed=4``                                                the middle of frame 0, an update pulse in    frame (tile (0, 0) only) equal
                                                            the first ring cycle after the release,      to the bench model with the
                                                            which the node must ignore,                  defaults
                                                            then a frame with the defaults, then the
                                                            rest of the case reprogrammed
6  ``+test=config,update_with_shift,update_at_frame_start   a different segment for each frame, each     at least one update landed       interface, where
   +case=config``                                           update landing in the middle of the frame    while a frame was on the         requests meet
                                                            before                                       result stream
6a ``update_with_shift``, after ``config`` in run 6         one-tile frames made of frame 0's first      the frame after the shared edge  interface,
                                                            tile. A segment is programmed as usual,      bit-exact with the bench model   Configuration
                                                            then 47 bits are shifted with the update on  for the segment before the last  ring
                                                            the edge of the last one, and then an        shift, the next one for the
                                                            update comes alone.                          whole shifted segment, and the
                                                                                                         bits out equal to the previous
                                                                                                         segment. ``COVER
                                                                                                         update_with_shift`` counts ring
                                                                                                         cycles with ``ring_out_shift``
                                                                                                         and ``ring_out_update`` both
                                                                                                         high.
6b ``update_at_frame_start``, after ``update_with_shift``   eight updates between two one-tile segments  all 64 beats of every frame      interface,
                                                            of different phase, each with the start of   bit-exact with one of the two    Configuration
                                                            frame accepted at a chosen core edge after   segments, the old one up to      ring
                                                            the shadow write: 0, 1, 2, 3, 4, 6, 2 and    edge 2 and the new one from
                                                            3. The update waits for a ring edge that     edge 4, and both seen. ``COVER
                                                            puts this core edge in a cycle with          update_at_frame_start`` counts
                                                            ``tile_tready`` high.                        frames accepted at edge 2.
7  ``+test=restart +case=restart                            starts of frame in the middle of frames,     one restart accepted with a      interface, where
   +seed=5``                                                several in a row. The first restart that     result beat held, and the last   requests meet
                                                            can take one is made with                    frame complete
                                                            ``result_tready`` low from the start of
                                                            the cut-off frame's last refill until 100
                                                            cycles after the new start of frame. Three
                                                            beats without start of frame are sent
                                                            after a complete frame.
7b ``held_restart_update``, after                           the ``held_restart`` case of the part's own  every result of the restarted    interface,
   ``restart`` (releases 2.1 to 5.1,                        copy: a 2 x 1 frame at phase 252 cut off     frame at phase 252, all 128      Updates and
   with ``+part_cases``)                                    in tile 1's step refill with                 reload beats taken while the old frames, where
                                                            ``result_tready`` low, a new start of        beat is held, and the next frame requests meet
                                                            frame with a beat held, an update to phase   at phase 149
                                                            149 about 300 cycles later, and the stream
                                                            released 667 cycles after the start of
                                                            frame
8  ``+test=edges +case=edges``                              first and last tile columns and rows,                                         R4
                                                            motion pointing out of the frame, frames
                                                            of 256 x 1 and 1 x 256 tiles
9  ``+test=fill +case=fill``                                fields that drive the residual above the                                      R9
                                                            threshold, depth ties
10 ``+test=window +case=window``                            footprints at window columns 27 to 30 on                                      R2
                                                            later tiles, window bases at both limits
11 ``+test=stalls +case=window                              back-pressure and reader gaps of run 2 on                                     R1, R2
   +seed=6``                                                rows of eight tiles
== ======================================================== ============================================ ================================ ==================

Findings R7 and R8 of the design review concern placement and the power grid
and are not covered by the testbench.

Four-state check and other lane counts
--------------------------------------

The same bench runs in the four-state simulator, where registers start
unknown. The short four-state check is run 9 limited to one frame, with
``+xcheck`` added, which also requires ``result_tuser`` to be known after
reset. It was seen to fail on a copy of the RTL, made under ``build/`` only,
whose output packer no longer resets its head valid register: ``result_tvalid
x`` at 3.5 ns. That trial allowed the outputs three core edges to fall,
as the interface specification now states.

Runs 10 and 11 also run at three and four lanes. The simulator sets ``LANES``
on a second top, ``tb/fxe_tb_lanes.sv``, whose defparam carries it into the
bench's instance. These runs are outside sign-off, because the sign-off bench
never overrides a parameter.

Running
-------

``bench/bench.mk`` builds and runs everything, on cores 0 and 1 by default
(``BENCH_CORES``). Output stays in ``build/bench/``.

==================== ============================================================
target               runs
==================== ============================================================
``bench``            every run of ``design.json`` in Verilator, with the time of
                     each
``bench-four-state`` every run of ``design.json`` in the four-state simulator
``bench-xcheck``     the four-state check
``bench-lanes``      runs 10 and 11 at three and four lanes
==================== ============================================================

The kit ships the clock gate's Verilog only in the RVT flavor. The build copies
it under the LVT names that the RTL instantiates.

Readings of the specification
-----------------------------

Four points were open when the bench was written, and the interface
specification now settles them. The bench follows it.

* The ports are quiet from the third rising edge of a clock after its reset
  falls (two synchronizer stages and the synchronous reset), and the ring node
  acts on inputs from the third ring edge after ``rst_ring_n`` rises.
* At most one beat of an abandoned frame is accepted after the new start of
  frame has been accepted on the tile stream.
* A frame takes the pending configuration when the dispatcher starts it. The
  bench holds every update until the running frame has given its first
  result beat, so it never depends on the exact cycle, except in run 6b,
  which aims at it.

Mutants
-------

The sign-off draw over the current RTL takes 30 mutants over all modules and
20 more in control logic. All 30 were caught (bar 85%), and 16 of the 20
control mutants (80%, bar 70%), after one more had been proved equivalent and
replaced. We applied each of the four survivors by hand to a copy of the RTL
made under ``build/`` only, and ran the whole bench on it.

* The match of item ``2'b01`` of the dispatcher's credit test stuck at 1. The
  draw simulates that case as a tree of multiplexers, in which the stuck match
  wins for every selector but ``2'b10`` (last group, no credit returning). A
  full group is then admitted with one to four credits free and none
  returning, so up to four results more than the buffer holds are in flight.
  Run 3b was added for it. Four beats taken from a full buffer in a stall
  leave one credit to spare at five lanes, and the group that the mutant
  admits on it overwrites a beat in the buffer. With the mutation applied by
  hand, run 3a fails at result beat 1605 (beat 5 of the second frame of 3b)
  and the other eleven runs pass. The bench built on the draw's own mutated
  netlist gives the same with this mutant on, and passes every run with none.
* The core reset of the dispatcher's pixel counter ``pixel_q`` stuck
  inactive. Every frame start loads the tile position registers, this counter
  among them. Between a core reset and the next frame start the dispatcher
  waits for the ring and for a start of frame, and no insertion, tile end or
  refill reads them. The tile constants follow the tile position on every
  cycle, but the lanes take them only once the frame start has settled them.
  Applied by hand to ``pixel_q`` alone and to all seven tile position
  registers, the mutation passes every run in Verilator and in the four-state
  simulator, where the registers stay unknown until the first frame start.
  Run 4 resets the core in mid-frame and then starts a new frame.
* The eye tag ``ins_eye_q`` loading on the cycles without an insertion. The
  eye register changes only at a frame start, and the refill of the first
  tile lies between a frame start and the first insertion, so the tag holds
  the frame's eye at every insertion either way. Every run passes with it.
* Lane 1's fill selector loading its result register on every cycle. The
  packer takes a result only in the cycle after the lane exit that wrote it,
  when both versions hold the same word. In the one-pixel last group, lane 1's
  word goes only into a holding entry that the count marks empty. Every run
  passes with it, in the four-state simulator too.

No test at the ports can catch the last three, and they stay listed as
survivors. The draw has not been repeated with run 3b. With the credit mutant
caught it would give 17 of 20 control mutants (85%). Earlier draws gave run
3a and the frame with window base x of -26 in the edges case.

Not covered
-----------

* A start of frame at core edge 3 after the shadow write with a late
  synchronizer. The simulators resolve every synchronizer at once, so run 6b
  sees only the updated configuration there.
* An update on a shift edge other than the last one. Run 6a tests only the
  last.
* A second core reset that acts after the ring's answer has been copied but
  before ``tile_tready`` rises, or before the ring has sampled the first
  request. Run 4a aims only between the sample and the answer.
* Scan shift (``scan_en`` stays 0). The scan chains have their own simulation.
* Throughput at three and four lanes is printed but not held to a goal.
* Gate-level runs are left to sign-off.
* A random two-state start. From such a start the lane's dispatcher contract
  assertions (``fxe_search_lane``, section Dispatcher contract) fired in the
  first cycle in the four-state simulator for two of eight seeds, because a
  lane's registered reset can start at 0 before the core reset reaches it,
  and the assertions are disabled only while it is high. The bench printed
  BENCH PASS in both, but the simulator exited 1. The bench's own runs start
  from unknown or zero state, where this does not happen.

Edge flag (release 1.1)
-----------------------

From release 1.1, bit 15 of a found result is the edge flag (Sancerre-FXE
specification, section Result word). The testbench change is
``eco/bench.patch``, which make applies after the RTL and model patches to
the copy under ``build/eco1/src``. It patches ``tb/fxe_tb.sv``,
``model/gen_cases.py`` and ``tests/cases/README.rst`` of the copy. The
patched bench reads its cases from ``build/eco1/src/tests/cases``, which the
copy's generator writes (``make eco-sources``), and its bench model sets
bit 15 as well. The run list is the ``bench`` entry of ``eco/fxe_eco1.json``.

Every accepted beat is still compared in all 131 bits with the model's
expectation, so bit 15 is checked in all twelve runs. The regenerated cases of
release 1.0 already hold many flagged results, for example 2,664 in the
workload and 94,526 in the edges case.

Directed cases
~~~~~~~~~~~~~~

The directed cases are the ``edge_flag`` case, five frames of 2 x 2 and
3 x 3 tiles that the cases README of the copy lists. The first frame moves
pixels 8 steps towards the low bound in its left and top halves and 7 steps
towards the high bound in its right and bottom halves, so that trip 3 lands
exactly on ``L`` and ``H``. The other four have random motion, with window
bases that put the window's edges inside the frame and thresholds that
disocclude clamped pixels.

For this case the generator also writes ``edge.hex``, which gives the classes
of every result. They are taken from the trip-3 position before the clamp and
the tile's clamp range, not from the model's result word. The bench holds
bit 15 of each result to its flagged class as well as to the expected beat,
so a flag that the model and the RTL get wrong alike still fails the run. The
generator stops when a class, a lane or a beat slot has no result.

The test ``edge_flag`` follows the main test of run 9
(``+test=edges,edge_flag +case=edges``). It appends the case to the edges
case and plays it with the back-pressure and reader gaps of run 2
(``result_tready`` high in 65% of cycles at random). At the end it prints a
cover for each class, lane and beat slot, and fails when one is zero. It can
also run alone (``+test=edge_flag``).

=============================== ================================================== =======================
cover                           results counted                                    run 9
=============================== ================================================== =======================
``edge_flagged``                found, trip 3 outside the range (bit 15 set)       3,935
``edge_x_low``, ``edge_x_high`` flagged, clamped on x alone, below ``L`` or        296, 165
                                above ``H``
``edge_y_low``, ``edge_y_high`` flagged, clamped on y alone                        421, 212
``edge_both_axes``              flagged, clamped on both axes                      2,841
``edge_early_trip_only``        found, clamped on trip 1 or 2, trip 3 inside       139
                                (bit 15 clear)
``edge_at_low``,                found, trip 3 exactly on ``L`` or ``H`` (bit 15    61, 62
``edge_at_high``                clear)
``edge_clamped_disoccluded``    disoccluded with trip 3 outside the range (bit 15  1,207
                                clear)
``edge_frame_first_column``,    flagged by the frame's left or right edge in the   826, 704
``edge_frame_last_column``      first or last tile column
``edge_frame_first_row``,       flagged by the frame's top or bottom edge in the   902, 867
``edge_frame_last_row``         first or last tile row
``edge_window_edge``            flagged by a window edge that lies inside the      1,349
                                frame
``edge_lane_0`` to ``_4``       flagged results of each lane (pixel ``n mod 5``)   807, 783, 784, 786, 775
``edge_stalled_slot_0`` to      flagged results in each result position of a beat  331, 313, 312, 315
``_3``                          that waited for ``result_tready``
=============================== ================================================== =======================

The frame-edge covers count only frames of more than one tile column or row,
so that the first and last column or row differ. The lane covers take the
five lanes of the delivered block.

Results
~~~~~~~

We ran the function checks of the ECO level on the patched copy with the
three patches in place::

    signoff run signoff/fxe_eco1.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/signoff/eco1_function_bench

================= ======================= ====================================================
check             bar                     result
================= ======================= ====================================================
bench             twelve runs, 40 s       all pass, 3.2 s of simulation (run 9 is 2.0 s of
                                          the 5.0 s that the twelve take one after another)
coverage          90% lines and branches  99.4% of lines (643 of 647), 99.3% of branches
                                          (291 of 293)
mutants           26 of 30                30 of 30
control mutants   14 of 20                18 of 20, one more proved equivalent and replaced
================= ======================= ====================================================

The four lines and two branches not reached are in the dispatcher (lines 606
to 607 and 627 to 628), which the patches leave as they are, and release 1.0
did not reach them either. The draw placed one mutant on the new lines, lane
1's ``w_edge_q`` stuck at 1, which run 7 caught. The two survivors are those
of release 1.0 that no test at the ports can catch (section Mutants): the core
reset of the dispatcher's ``pixel_q`` stuck inactive, and the eye tag
``ins_eye_q`` loading on cycles without an insertion.

Two further draws (``--seed 2`` and ``--seed 3``, each with its own output
folder) put no mutant on the new lines either. They caught 26 and 30 of 30
mutants, and 17 and 18 of 20 control mutants. Their survivors lie in logic
that the patches leave as they are (the fill position limit, lane and ring
resets, the ring's toggle synchronizer and the dispatcher's refill and abandon
state), and we have not yet worked them through.

Because no draw put a mutant on ``edge_hit`` or ``edge_flag``, we applied
eleven mutations of the new lines by hand to a copy of the patched RTL made
under ``build/`` only, each in every lane in turn and in all lanes at once:
each of the four terms of ``edge_hit`` dropped, ``edge_hit`` inverted or stuck
at 0 or 1, and ``edge_flag`` with its disocclusion term dropped or inverted,
with its ``exit_edge`` term dropped, or stuck at 0. The ``edge_flag`` test
alone failed on all 66, and the whole run list failed on each of the eleven
applied in all lanes. We also changed the model's flag in the same way as
``edge_flag`` without its disocclusion term and ran that RTL mutation against
the cases it gave. The class check then failed the run at the first
disoccluded result that the two got wrong alike.

Other simulators and gaps
~~~~~~~~~~~~~~~~~~~~~~~~~

* The twelve runs of the ECO bench also pass in the four-state simulator
  (9.1 s), and ``+test=edge_flag +xcheck`` passes there. Gate-level runs on
  the ECO netlists are left to sign-off.
* The runs at three and four lanes were not repeated with the ECO sources.
* The ``edge_flag`` test was not run with the slow reader of run 3a or with
  the long stalls of run 3.

Release 1.2: phase reset value
------------------------------

From release 1.2 the phase field of the configuration ring resets to 0
instead of 128 (Sancerre-FXE interface specification, sections Fields and
Resets). A frame that starts before the host has programmed the ring then
leaves every pixel at its own position, found, with the edge flag clear. In
the RTL only bit 7 of four registers changes its reset value:
``u_ring.segment_q[7]`` and ``u_ring.shadow_q[7]`` on ``clk_ring``, and the
core's pending set ``pending_q[7]`` and the dispatcher's active phase
``phase_q[7]`` on ``clk_core``.

The model and its cases change in ``eco/eco2_model.patch``, and the
testbench in ``eco/eco2_bench.patch``. Make applies them after the release
1.1 patches and ``eco/eco2_rtl.patch`` to the copy under ``build/eco2/src``
(``make eco2-sources``), and the copy's generator writes the cases there. The
bench reads them from ``build/eco2/src/tests/cases``. The run list is the
``bench`` entry of ``eco/fxe_eco2.json``.

Tests that rested on the old value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 bench fails every run on the twice-patched RTL at its first
programming, since the bits shifted out after power-on no longer match
(``ring_out_data bit 7 is 0, previous segment bit is 1``). Three places
rested on the old value and now follow the new one:

* The bench's ``DEFAULT_SEGMENT`` holds phase 0. Every run holds the bits
  shifted out at its first programming to it, run 5 expects the tile after
  its ring reset from it, and runs 4 and 4a refuse a case that uses it.
* The model's ``Config`` defaults to phase 0, so ``RingNode`` resets to
  ``0x6B2868601000``, and ``test_default_segment`` now expects that segment.
* The workload case took its phase from that default. Its generator now
  names phase 128, and its files stay the same byte for byte.

Model tests and cases
~~~~~~~~~~~~~~~~~~~~~

The new model tests are worked by hand:

* ``test_ring_node_resets_to_phase_0`` takes the first 47 bits out of a new
  ring node, which are the reset values with bits 7 to 0 low.
* ``test_reset_values_give_own_position`` works the corner pixels of the four
  corner tiles of the 135 x 135-tile default frame, with their clamp ranges
  and result words (``0x43784378`` for pixel (15, 15) of tile (134, 134)), in
  a window whose motion reaches the 11-bit limits.
* ``test_reset_values_on_frame_border`` requires ``x = 128 tx + 8 i`` and
  ``y = 128 ty + 8 j`` with bits 15 and 31 clear for every pixel of the 536
  tiles in the first and last tile row and column.
* ``test_old_reset_phase_moved_pixels`` shows a pixel that phase 128 clamps
  at the frame's top edge and flags, and that phase 0 leaves at (0, 0).
* ``test_phase_192_scaling``, ``_uniform_motion`` and ``_three_trips`` work
  the scaling and its half-up ties, a uniform window at phases 192, 64 and
  128, and a pixel whose trips read three different samples at phase 192
  (``w`` = 0, 192, 300, 228), which phase 64 leaves at 64.

The generator writes two new cases, which the cases README of the copy
describes:

* ``default_frame`` holds tile rows 0, 1 and 134 of the frame that the reset
  values give (6,816 tile beats and 25,920 result beats), over motion that
  spans the 11-bit range. The generator stops unless every result is the
  pixel's own position and, on every eighth tile, phase 128 and phase 1 each
  move more than half of the results. They move 13,056 and 12,912 of 13,056.
* ``phase_192`` has three frames at phase 192: smooth motion, random motion
  with clamps, and blocks with fills. Its ``phase.hex`` marks the results
  that phase 64, 128 or 0 would change, 3,183, 2,455 and 3,583 of 3,584.

Directed tests
~~~~~~~~~~~~~~

Four directed tests follow the main tests of runs 4, 5 and 6. Each can also
run alone, with the reset case or, for ``phase_192``, its own case.

=== ================== ============================================ ============================================
run test               drives                                       checks
=== ================== ============================================ ============================================
4   ``reset_defaults`` one-tile frames made of frame 0's first      the frames after the ring resets bit-exact
                       tile, in four steps. Steps 0 and 2 program a with the bench model for the reset values,
                       segment of phase 192 after one of phase 77   and those after the core resets for the
                       (two and three updates), reset the ring      programmed segment
                       alone and run a frame. Step 2 also sends an
                       update pulse alone after the ring reset.
                       Steps 1 and 3 program the segment again,
                       reset the core alone for 40 cycles and run a
                       frame.
5   ``reset_segment``  the complement of the reset values shifted   the 47 bits shifted out equal the reset
                       in and updated, a ring reset alone, then     values, bit 0 first, with bits 7 to 0 low
                       frame 0's segment shifted in
5   ``default_frame``  a ring reset alone and a 40-cycle core reset every result beat bit-exact with the model's
                       alone, with nothing programmed after them,   results in the case and with the phase-0
                       then tile row 0 and the first two tiles of   rule (each result at its pixel's own
                       row 1 of case default_frame. The frame is    position, found, bit 15 clear)
                       left cut off.
6   ``phase_192``      the three frames of case phase_192 with the  every result beat bit-exact with the model's
                       back-pressure and reader gaps of run 2       results
=== ================== ============================================ ============================================

The whole reset-value frame is 18,225 tiles. Alone it took 3,712,820 core
cycles, 32.9 s in Verilator and 44.9 s in the four-state simulator, against
40 s for all twelve runs together. The sign-off runs therefore send 137
tiles: the first tile row, which holds the first column's tile (0, 0) and the
last column's tile (134, 0), and tiles (0, 1) and (1, 1), so that a full
reload and a step refill follow the end of a tile row. All 35,072 results
are bit-exact with the model and with the rule, in all five lanes.

With ``+whole_frame`` the test sends all 135 rows and checks all 1,166,400
result beats, and the watchdog's limit becomes 8 ms. Rows 2 to 133 are the
beats of row 1 sent again, so their results are held to the phase-0 rule
alone, while rows 0, 1 and 134 are also held to the model's results. It runs
apart from the sign-off's bench, as ``make eco2-default-frame``, which CI and
the project's checks of ``make signoff`` both run (31 s of simulation in
Verilator). It passed in Verilator and in the four-state simulator, with 4,665,600
results against the rule, 103,680 of them against the model, and 34,560 in
each of the first and last tile row and column.

Covers
~~~~~~

Each test prints its covers at the end and fails when one is zero. The counts
are those of the function run below (``build/signoff/eco2_function/bench``).

============================================ ============================================ ===== ============
cover                                        counts                                       run   count
============================================ ============================================ ===== ============
``reset_defaults_ring``                      results of the frame after the ring reset of 4     256
                                             step 0 that phase 128 would change
``reset_defaults_update``                    the same in step 2, after the update pulse   4     256
``reset_defaults_core``                      results of the frames after the core resets  4     512
                                             that the reset values would change
``reset_segment_bits``                       bits out at their reset value after the ring 5     47
                                             reset, each the complement before it
``default_frame_results``                    results of the reset-value frame             5     35,072
``default_frame_model_results``              of those, results also held to the model     5     35,072
``default_frame_first_row``                  results in tile row 0                        5     34,560
``default_frame_first_column``,              results in tile columns 0 and 134            5     512, 256
``default_frame_last_column``
``default_frame_last_row``                   results in tile row 134, printed with              (34,560)
                                             ``+whole_frame`` only
``default_frame_lane_0`` to ``_4``           results of each lane (pixel ``n mod 5``)     5     7,124, then
                                                                                                6,987 each
``phase_192_results``                        results of the phase-192 frames              6     3,584
``phase_192_not_64``, ``_not_128``,          of those, results that the other phase would 6     3,183,
``_not_0``                                   change                                             2,455, 3,583
``phase_192_not_64_lane_0`` to ``_4``        results that phase 64 would change, by lane  6     644, 634,
                                                                                                631, 636,
                                                                                                638
============================================ ============================================ ===== ============

Results
~~~~~~~

We ran the function checks of the release 1.2 level on the twice-patched
copy::

    make eco2-sources
    signoff run signoff/fxe_eco2.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/signoff/eco2_function

================= ======================= ====================================================
check             bar                     result
================= ======================= ====================================================
lock, design      twelve runs at most     pass, twelve runs
bench             twelve runs, 40 s       all pass, 2.8 s of simulation (sign-off's figure)
coverage          90% lines and branches  99.4% of lines (643 of 647), 99.3% of branches
                                          (291 of 293)
mutants           26 of 30                30 of 30
control mutants   14 of 20                18 of 20, one more proved equivalent and replaced
================= ======================= ====================================================

The lines and branches not reached are those of release 1.1 (dispatcher
lines 606 to 607 and 627 to 628). The draw is that of release 1.1, with the
same two survivors (section Mutants), and it placed no mutant on the phase's
reset value. Eight mutants that the release 1.1 run caught in run 5 now end
as hung in run 9 (fill). The release 1.1 bench also hangs in run 9 on the
first of them (mutant 0), and a hang counts as caught.

``make eco2-model`` passes (83 model tests, then the cases against their
generator). In Verilator the twelve runs take 4.9 s one after another
(``make bench`` with ``BENCH_DESIGN=eco/fxe_eco2.json``), and 10.8 s in the
four-state simulator, where the four new tests also pass alone with
``+xcheck``.

The function run took 5 min 10 s of wall time with four jobs, beside one
four-state simulation. The same checks of release 1.1 (``signoff/fxe_eco1.toml``,
into ``build/signoff/eco2_compare_eco1``) took 5 min 5 s beside two builds of
the bench. Most of the time goes to compiling the bench for each check, not
to simulation. A first version of the new tests, which called the ring and
frame tasks from several places, grew the C++ that sign-off generates for the
bench from 9.4 MB (release 1.1) to 13.8 MB, and its function run took 7 min
11 s on an idle machine (``build/signoff/eco2_function_quiet``). The tests
now call those tasks from one place each, and the bench model computes a
tile with one call of its pixel function, which gives 10.3 MB.

Hand mutations
~~~~~~~~~~~~~~

The draw placed no mutant on the changed constant, so we applied mutations of
the change by hand to copies of the twice-patched RTL made under
``build/eco2_hand`` only. Each copy was built in Verilator and ran the twelve
runs and five tests alone: ``reset_segment``, ``reset_defaults``,
``default_frame``, ``phase_192`` and ``ring_reset``. A register that keeps
the old value resets with bit 7 set.

======================================== ==================================== ====================================
mutation                                 runs that fail                       tests alone that fail
======================================== ==================================== ====================================
none                                     none                                 none
``segment_q[7]`` keeps 128               all twelve, at the first programming all but ``default_frame``
                                         after power-on
``shadow_q[7]`` keeps 128                4 (in ``reset_defaults``) and 5 (in  ``reset_defaults``,
                                         ``ring_reset``)                      ``default_frame``, ``ring_reset``
``pending_q[7]`` keeps 128               none                                 none
``phase_q[7]`` keeps 128                 none                                 none
``segment_q`` and ``shadow_q``           all twelve                           all five
``segment_q`` with ``pending_q`` or      all twelve                           all but ``default_frame``
``phase_q``
``shadow_q`` with ``pending_q`` or       4 and 5                              ``reset_defaults``,
``phase_q``                                                                   ``default_frame``, ``ring_reset``
``pending_q`` and ``phase_q``            none                                 none
``PHASE_DEFAULT`` of 128 (release 1.1),  all twelve                           all five
64, 1 or 192
``shadow_q[7]`` reads 0 out of reset     all but 5, whose frames run at       ``reset_defaults``, ``phase_192``
(the AO22 fault of finding P3)           phases 96 and 0
======================================== ==================================== ====================================

A wrong segment bit is caught by the bits shifted out at the first
programming of every run, after the power-on reset, before any frame runs.
``default_frame`` alone passes with it, since a frame reads the segment only
through an update. A wrong shadow bit is caught by every frame that runs
from the reset values.

The reset values of ``pending_q[7]`` and ``phase_q[7]`` are not seen at the
ports, so both mutations and their pair pass every run. After a core reset
the ring's answer overwrites the pending set before ``tile_tready`` rises
(Sancerre-FXE interface specification, section Resets), and the active set
takes the pending set at every frame start, before the first group is
inserted and before the lanes copy the phase. They stay listed here as
misses of the testbench. Only the equivalence of the release 1.2 netlists
with the twice-patched RTL, which compares each register's next-state
function with its reset, holds them. The routed ECO netlist passes sign-off's
``equiv`` and ``rtl`` checks and the project's equivalence job (runs r19 and
r20).

Further mutant draws
~~~~~~~~~~~~~~~~~~~~

Two further draws (``--seed 2`` and ``--seed 3``, into
``build/signoff/eco2_mutants_seed2`` and ``_seed3``) met both bars, with 26
and 30 of 30 mutants and 17 and 18 of 20 control mutants, and left nine
survivors, all in logic that the release patches leave as they are. We
worked each through the twice-patched RTL and the Sancerre-FXE interface
specification, and two of them could be shown at the ports:

* Slot 5 of the dispatcher's eye mirror taking entry 7 (seed 2, mutant 20)
  shortens the tag ring to seven entries. A frame that starts short of
  credits, after one of the other eye, then gets the old eye on its first
  beat. The test ``eye_after_stall`` follows run 3a. It ends a one-tile frame
  with its last 15 beats in the buffer and no credit left, and then takes one
  beat every 8 cycles from the next frame, of the other eye, so that its
  groups enter 8 cycles apart. It does this for both eye changes, and its
  cover ``eye_after_stall`` counts the beats taken at that rate (128).
* The ring reset no longer acting on ``in_update_q`` (seed 2, mutant 98)
  passes an update taken on the second ring edge after the release to
  ``ring_out_update``. The test ``ring_release_update`` follows run 5. After
  three ring resets alone, it raises the update for the second edge, holds it
  from the assertion through the second edge, and raises it for the second
  and third edges, where exactly one pulse must come out. Its covers
  ``ring_release_second_edge`` and ``ring_release_third_edge`` count 3 and 1.

The other seven cannot be caught from the ports:

* Bits 14 and 11 of the fill selector's ``over_y`` difference (seed 2,
  mutants 4 and 26) change its sign only where the difference is 0, and there
  the fill position and the frame limit agree. The difference lies between
  -33,119 and 385 for every frame, and a loop over all 6,710,784 combinations
  of height, tile row, window base and footprint row found no changed result.
* Lane 3 without reset (seed 2, mutant 9) empties within 32 cycles, inside
  the reset stretch. Only from an unknown start does it leave slots unknown,
  which its own contract assertions then report.
* The reset term of lane 3's ``a_valid_q`` stuck inactive (seed 2, mutant 97)
  adds one SRAM read in the first reset cycle.
* The inverted first stage of the toggle synchronizer (seed 2, mutant 107)
  changes copies only inside the stretch, and the core uses only the toggle's
  changes.
* The inverted ``next_full_next`` (seed 3, mutant 101) still holds the right
  value at the end of the drain, 18 cycles after the tile end that sets it.
* The flush counter that keeps its count (seed 3, mutant 104) ends a later
  abandon in one cycle when the packer is idle. Nothing is lost, and only the
  new frame's reload starts up to two cycles earlier, which the
  specification leaves free.

With both tests the seed-2 draw catches 27 of 30 mutants and 18 of 20 control
mutants. The seed-3 draw and the default draw are unchanged. The twelve runs
now take 4.3 s one after another in Verilator, and both tests also pass in
the four-state simulator, alone with ``+xcheck``.

Gaps
~~~~

* The last tile row of the reset-value frame runs only in
  ``make eco2-default-frame``, not in the sign-off's bench, whose runs stop
  after tile (1, 1). In the whole frame rows 2 to 133 are held to the
  phase-0 rule alone.
* The reset values of ``pending_q[7]`` and ``phase_q[7]`` (see above).
* The ring resets of the new tests come between frames. Run 5 also resets the
  ring in the middle of a frame, but no test resets it in the middle of a
  segment being shifted.
* The runs at three and four lanes were not repeated with the release 1.2
  sources.
* Gate-level runs, among them ``phase_192`` on the routed ECO netlist (finding
  P3), are left to sign-off and were not run here.

Release 2.0: clock gates
------------------------

Release 2.0 keeps the function of release 1.2 and gates the clocks of two
register groups that load seldom (Sancerre-FXE architecture, section Release
2.0). The RTL change is ``eco/lp_rtl.patch``, which make applies after the
release 1.2 patches to a copy under ``build/lp/src`` (``make lp-sources``).
The model, the cases and the testbench are those of release 1.2 and are not
patched again. The locked bench reads its cases from
``build/eco2/src/tests/cases``, so make builds the release 1.2 copy first, and
``make lp-model`` checks that the copy's own generator writes the same cases
(83 model tests pass, and the two case folders are identical). The run list is
the ``bench`` entry of ``eco/fxe_lp.json``, the twelve runs of release 1.2.

Gates
~~~~~

=================================== ========== ====================== ===========================================
registers                           flops      gate                   enable
=================================== ========== ====================== ===========================================
``u_packer.g_entry[0..13].body_q``  14 x 131   ``u_gate_entry``, one  the entry's write strobe, for the first or
(beat buffer)                                  per entry              the second beat of the cycle
``u_dispatcher.g_constants[0..4]``  5 x 120    ``u_gate_consts``,     ``consts_load``
(phase, clamp bounds, threshold,               one per lane
origins, frame limits)
=================================== ========== ====================== ===========================================

* The gated registers lose their hold muxes. A beat-buffer entry keeps its
  select between the two beats that can arrive in one cycle at five lanes.
* The test enable of each new gate is ``scan_en``, which the dispatcher now
  takes as an input.
* ``flush_q`` and ``col_offset_q``, the valid bits, the counters and every
  register with a reset stay on the free-running clock.
* Each beat-buffer entry is now a register of its own generate block, so its
  netlist name is ``u_packer.g_entry[N].body_q`` where release 1.2 has
  ``u_packer.body_q[N]``.

Assertions
~~~~~~~~~~

The bench cannot reach inside the design, so the new gates are checked by
concurrent assertions at the end of the packer and the dispatcher, written as
those of the search lane. Each is disabled until a known reset has been
applied, and a gated clock may also rise while ``scan_en`` is high. They use
existing signals and ``$past`` only. They run in every run of the bench, in
Verilator (the sign-off bench) and in the four-state simulator.

=============================== ========= ============================================ ===========================================
assertion                       instances holds                                        fault (``eco/lp_faults/NAME.patch``)
=============================== ========= ============================================ ===========================================
``body_clocked_on_write``       14        an entry's gated clock rises only in a cycle ``body_every_cycle``: the entry gate's
                                          in which that entry is written               enable tied high
``body_holds_written_beat``     14        a written entry holds the beat that was      ``body_first_beat_only``: the second beat
                                          selected for it in that cycle                of a cycle does not open the gate
``head_loads_held_beat``        1         the head register's data clock rises only    ``head_when_free``: the head data gate
                                          while the beat buffer holds a beat or one    enabled whenever the head is free
                                          arrives
``constants_load_when_empty``   5         the constant copies are clocked only while   ``constants_on_stale``: the gate enabled
                                          the lanes are empty                          by ``consts_stale_q`` alone
``constants_load_on_request``   5         the copies are clocked only on               ``constants_without_stale``: the gate
                                          ``consts_load``                              enabled when the lanes are empty and the
                                                                                       settle count has run out
``constants_hold_loaded_set``   5         after ``consts_load`` all ten copies equal   ``constants_late``: the enable registered,
                                          their sources of that cycle                  one cycle late
=============================== ========= ============================================ ===========================================

``make lp-assertions`` applies each fault to its own copy under
``build/lp/faults/NAME`` and runs run 2 (``+test=stalls +case=random
+seed=1``) in the four-state simulator. It passes only when every broken copy
fails with its own assertion's name in the log and the unbroken copy passes
the same run. It passed:

=========================== =================== ================ ===========================
fault                       first failure of    failures of it   bench at the ports
                            its assertion (ns)  in the run
=========================== =================== ================ ===========================
``body_every_cycle``        229.5               24,196           fails at 1,958.5 ns
``body_first_beat_only``    1,953.5             1                fails at 1,954.5 ns
``head_when_free``          229.5               6,535            passes
``constants_on_stale``      2,071.5             55               fails at 2,082.5 ns
``constants_without_stale`` 229.5               23,280           passes
``constants_late``          1,590.5             140              passes
=========================== =================== ================ ===========================

Three of the faults change no port in run 2, so only their assertions catch
them. ``constants_on_stale`` and ``constants_late`` also fire
``constants_load_on_request``. The target was also seen to fail when a fault
was paired with another fault's assertion (``head_when_free`` with
``constants_load_when_empty``).

We built the ``constants_late`` copy in Verilator with the options of
``bench/bench.mk`` as well. Its run 2 stopped at the first failure,
``constants_load_on_request`` of lane 0 at 1,591 ns, so the assertions are
live where sign-off runs the bench. The other five faults were not run in
Verilator.

Synthesis ignores the assertions. A synthesis of the copy with the synthesis
script of releases 1.0 to 1.2, into ``build/lp/faults/synth`` as a check and
not as the layout's netlist, gives 8,839 registers, as the release 1.2 netlist
does, and 96 clock gates against 77.

Results
~~~~~~~

We ran the function checks of the release 2.0 level on the copy with ``make
lp-function``, which runs::

    signoff run signoff/fxe_lp.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/signoff/lp_function

================= ======================= ================================= =================================
check             bar                     release 1.2 (``eco2_function``)   release 2.0 (``lp_function``)
================= ======================= ================================= =================================
lock, design      twelve runs at most     pass                              pass
bench             twelve runs, 40 s       all pass, 2.8 s of simulation     all pass, 4.3 s of simulation
coverage, lines   90%                     99.4% (643 of 647)                99.4% (639 of 643)
coverage,         90%                     99.3% (291 of 293)                99.3% (288 of 290)
branches
mutants           26 of 30                30 of 30                          30 of 30 (26 caught, 4 hung)
control mutants   14 of 20                18 of 20, one more proved         18 of 20, one more proved
                                          equivalent and replaced           equivalent and replaced
throughput        1.0 and 1.33            1.2567 sustained, 1.6667 peak     1.2567 sustained, 1.6667 peak
================= ======================= ================================= =================================

The bench's time is sign-off's figure and follows the machine's load. The
workload run alone took 0.9 to 1.2 s on one core in both bench builds. The
lines and branches not reached are those of release 1.1, which the patch
moves down by eight lines (dispatcher lines 614 to 615 and 635 to 636 of the
copy). The draw placed two mutants on gated registers (bit 7 of lane 1's
``lo_y_q`` stuck at 1, bit 41 of ``g_entry[8].body_q`` stuck at 0), and both
were caught. It placed none on the new enables. The two survivors are those
of release 1.2 (section Mutants), in logic that the patch leaves as it is:
the core reset of the dispatcher's ``pixel_q`` stuck inactive, and
``ins_eye_q`` loading on cycles without an insertion.

Two further draws (``--seed 2`` and ``--seed 3``, into
``build/signoff/lp_mutants_seed2`` and ``_seed3``) give 27 and 30 of 30
mutants and 18 and 18 of 20 control mutants, as release 1.2 does with its
two later tests. They put five mutants on the new enables, all in the beat
buffer's write strobes (``entry_first[11]`` stuck at 0, the two-beat term of
``entry_second`` stuck at 0, its pointer term stuck at 0 and inverted, and
``entry_second[13]`` stuck at 1), and the bench caught all five. Their seven
survivors are the seven of release 1.2 that no test at the ports can catch
(section Further mutant draws), so no survivor lies in the new logic.

The twelve runs and the four-state check also pass in the four-state
simulator, and runs 10 and 11 at three and four lanes (``make
bench-four-state bench-xcheck bench-lanes BENCH_DESIGN=eco/fxe_lp.json
BENCH_BUILD=build/lp/faults/bench``).

Gaps
~~~~

* Sign-off draws its mutants from the RTL without assertions, so a mutant of
  a gate enable that changes no port survives or is proved equivalent,
  whatever the assertions say. Three of the six faults above are of that
  kind.
* The netlists carry no assertions, so the gates are held there by
  equivalence with the release 2.0 RTL alone.
* The locked bench holds ``scan_en`` low, so no assertion runs while the new
  gates are open for scan. Shift through them is left to the scan shift
  simulation of the layout.
* The faults run with run 2 only.

Release 3.0: the 1.2 GHz grade
------------------------------

Release 3.0 keeps the function of release 2.0 and moves logic between
register stages so that it closes at 0.833 ns (Sancerre-FXE architecture,
section Release 3.0). The RTL change is ``eco/hs_rtl.patch``, which make
applies after ``eco/lp_rtl.patch`` to a copy under ``build/hs/src`` (``make
hs-sources``). The model, the cases and the testbench are those of release
1.2, and ``make hs-model`` checks the copy's cases against the release 1.2
cases as ``make lp-model`` does. The run list is the ``bench`` entry of
``eco/fxe_hs.json``, the twelve runs of release 1.2 with the workload run at
``+period_ns=0.833``.

A rebalanced loop cannot be proved against the release 2.0 RTL register by
register, so the locked testbench with its model, coverage and mutants holds
the release 3.0 RTL to the function, and the routed netlist is proved equal
to the release 3.0 RTL.

Changes that the bench must see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane's interpolation, phase product and clamp are computed in other
  stages and in other forms (specification, section Search lane). Every
  result bit still passes the model comparison of every run.
* The fill selector has two stages and the result latency is one cycle
  longer. The dispatcher's credits are ``12 L + 4`` and the packer's buffer
  ``3 L`` beats besides the head.
* The packer forms both next states of each register ahead of
  ``result_tready``, its count decodes and pointers are registers of their
  own, and the outputs come from flops of their own.
* The loader's first-beat decode and its writers' flags are registers loaded
  from next-state values.

Assertions
~~~~~~~~~~

The release 2.0 gate assertions stay in. Three are adapted to the new
structure: ``body_clocked_on_write`` now allows an entry gate to open for a
free entry that a group may fill, ``head_loads_held_beat`` allows the head
gate to open in reset, and ``constants_hold_loaded_set`` compares the
narrower constant copies. New assertions hold the decodes and gates that
release 3.0 adds:

======================================= ====================================================
assertion                               holds
======================================= ====================================================
``decodes_follow_count``                the packer's not-empty and room flags match its count
``pointers_one_hot``                    the packer's read and write pointers are one-hot
``held_clocked_on_group``               the packer's held results load only on a group
``first_beat_decode``                   the loader's first-beat flag matches its decode
``writer_busy_decode``,                 the loader's writer flags match their decodes
``writer_ready_decode``
``carry_pair_copy``                     the carry gates' copy of the row bits matches them
``lanes_empty_decode``                  the dispatcher's lanes-empty flag covers both fill
                                        stages
``first_stage_clocked_on_exit``,        each fill selector stage loads only on a result
``result_clocked_on_first_stage``
======================================= ====================================================

``make hs-assertions`` runs the six gate faults of release 2.0 on the release
3.0 copy. The three packer faults are written again for its new gates in
``eco/hs_faults`` (every entry gate open each cycle, the second-beat term
left out of the entry enable, and the head gate open whenever the head is
free), and the three dispatcher faults are those of release 2.0. Each fault
fires its assertion in run 2 and the unbroken copy passes.

Results
~~~~~~~

``make hs-function`` runs the function checks of ``fxe_hs`` on the copy::

    signoff run signoff/fxe_hs.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/signoff/hs_function

================= ======================= ================================= =================================
check             bar                     release 2.0 (``lp_function``)     release 3.0 (``hs_function``)
================= ======================= ================================= =================================
bench             twelve runs, 40 s       all pass, 4.3 s of simulation     all pass, 5.3 s of simulation
coverage, lines   90%                     99.4% (639 of 643)                99.4%
coverage,         90%                     99.3% (288 of 290)                99.3%
branches
mutants           26 of 30                30 of 30                          30 of 30
control mutants   14 of 20                18 of 20, one more proved         17 of 20, one more proved
                                          equivalent and replaced           equivalent and replaced
throughput        1.0 and 1.33            1.2567 sustained, 1.6667 peak     1.2567 sustained, 1.6667 peak
================= ======================= ================================= =================================

The draw put 18 of its 30 mutants in the lane, the fill selector, the
packer and the loader, which the patch changes throughout, and 8 of its
control mutants in the packer, the lane and the loader, and the bench caught
every one. Two of the three
surviving control mutants are those of release 1.2 (the core reset of the
dispatcher's ``pixel_q`` and ``ins_eye_q`` loading without an insertion).
The third is new in effect: the case item for a full group with a credit
return taken for the last group of a tile too. With ``12 L + 4`` credits the
two room tests differ only when no credit is left and a beat returns in the
same cycle, and then the last group goes in one cycle later with the same
results, so no check at the ports can catch it. It stays listed here.

Gaps
~~~~

* The workload's exact throughput falls by one cycle a frame (1.256682 to
  1.256659 pixels per cycle over the run), because a frame start now waits
  for both fill stages to empty. The ``FIGURE`` line rounds both to 1.2567.
* The lane's phase digits load from the dispatcher's copy as each slot
  enters P1, which relies on the rule that the constants change only while
  the lanes are empty. ``constants_load_when_empty`` holds that rule.
* The packer relies on kept nets (``keep``) so that synthesis does not fold
  ``result_tready`` back into enable logic; the sign-off's timing of the
  port paths shows that it held in this netlist.

Release 4.0: four lanes
-----------------------

Release 4.0 is the function of release 2.0 at four lanes and eight SRAMs
(Sancerre-FXE architecture, section Release 4.0). The RTL change is
``eco/l4_rtl.patch``, which sets the top's ``LANES`` default to 4 and which
make applies after ``eco/lp_rtl.patch`` to a copy under ``build/l4/src``
(``make l4-sources``). No other RTL line changes. The model and the cases are
those of release 1.2, since results do not depend on the lane count. The
bench reads them from ``build/eco2/src/tests/cases``, which is also the
``data`` folder of ``eco/fxe_l4.json``, and ``make l4-model`` passes (83
model tests, the copy's cases against its generator, and the copy's cases
identical to those of release 1.2). The run list is the ``bench`` entry of
``eco/fxe_l4.json``, the twelve runs of release 1.2.

Locked testbench on four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We first ran the function checks on the four-lane copy with the two locked
testbench patches only (``make l4-function`` without ``eco/l4_bench.patch``,
kept as ``build/signoff/l4_function_locked``). The numbers below are the
positions in the run list.

== ============================================================ ======== ==============================================
#  plusargs                                                     result   notes
== ============================================================ ======== ==============================================
1  ``+test=workload +case=workload``                            pass     1.1049 sustained, 1.3333 peak, 126,909 cycles
2  ``+test=stalls +case=random +seed=1``                        pass
3  ``+test=long_stalls +case=random +seed=2``                   pass
4  ``+test=slow_reader,release_in_stall,eye_after_stall         fail     ``eye_after_stall`` stops at the watchdog
   +case=random +seed=7``
5  ``+test=core_reset,reset_in_answer,reset_defaults            pass
   +case=reset +seed=3``
6  ``+test=ring_reset,reset_segment,ring_release_update,        pass     ``default_frame_lane_0`` to ``_4`` count
   default_frame +case=reset +seed=4``                                   pixel ``n mod 5``
7  ``+test=config,update_with_shift,update_at_frame_start,      pass     ``phase_192_not_64_lane_0`` to ``_4`` count
   phase_192 +case=config``                                              pixel ``n mod 5``
8  ``+test=restart +case=restart +seed=5``                      pass
9  ``+test=edges,edge_flag +case=edges``                        pass     ``edge_lane_0`` to ``_4`` count pixel
                                                                         ``n mod 5``
10 ``+test=fill +case=fill``                                    pass
11 ``+test=window +case=window``                                pass
12 ``+test=stalls +case=window +seed=6``                        pass
== ============================================================ ======== ==============================================

Run 4 passes ``slow_reader`` and ``release_in_stall`` and then stops in
``eye_after_stall``::

    COVER release_in_stall 4
    ERROR at 19235.500 ns, core cycle 19235: no transfer on either stream for 6000 core cycles (current attempt 6 (model frame, segment 5650000002ff), beat 49)
    BENCH FAIL

The test takes 49 beats of the first one-tile frame and then holds
``result_tready`` low, on the count that the last 15 beats fit the buffer
with no credit left. At four lanes the buffer holds ``3 L`` = 12 beats (11
entries and the head register) and the credits ``12 L`` = 48 results. The 12
beats in the buffer hold every credit, so the last 3 groups of the frame are
never inserted. The frame never ends, so the loader holds back the next
frame's tile stream, and the bench releases ``result_tready`` only once the
next frame has been sent. Neither stream moves, and the watchdog ends the run
at beat 49 of the frame (Sancerre-FXE design review, section Release 4.0,
finding F1). Since this run fails with no mutant on, ``coverage`` and
``mutants`` end in error and ``bench`` fails with 15 of 16 items.

The three per-lane covers pass with the locked bench, but they count five
lanes by pixel ``n mod 5``, so they do not show that each of the four real
lanes was hit.

Testbench patch
~~~~~~~~~~~~~~~

``eco/l4_bench.patch`` is the testbench change of release 4.0. Make applies
it after the two locked testbench patches and ``eco/l4_rtl.patch``
(``eco/l4.mk`` takes it when it exists)::

    --- a/tb/fxe_tb.sv
    +++ b/tb/fxe_tb.sv
    @@ -11,7 +11,7 @@
       localparam real RING_HALF_NS = 10.0207;
       localparam real RING_START_NS = 3.1416;
       localparam string CASES_FOLDER = "build/eco2/src/tests/cases/";
    -  localparam int LANES = 5;                // lane count of the delivered block
    +  localparam int LANES = 4;                // lane count of the delivered block
     
       // PORTS
       logic         clk_core = 1'b0;
    @@ -2072,8 +2072,8 @@
     
       // EYE TAG TEST
       // Two pairs of one-tile frames, the eye changing from the first frame of a pair to
    -  // the second. The first frame ends with its last 15 beats in the buffer and no credit
    -  // left, so the second starts short of credits. After its reload the stream takes one
    +  // the second. The first frame ends with its last 3 x LANES beats in the buffer and no
    +  // credit left, so the second starts short of credits. After its reload the stream takes one
       // beat every 8 cycles, and its groups enter the lanes one at a time, 8 cycles apart.
       // The eye of such a group is then held only by the slot mirror, and a mirror entry
       // that a group does not refresh still holds the other eye.
    @@ -2097,10 +2097,10 @@
           for (int q = 0; q < 64; q++)
             model_beats[base + q][130] = eye;
     
    -      // 49 beats of the first frame are taken, and the credits of the other 15 are
    -      // those that its last groups need
    +      // 64 - 3 x LANES beats of the first frame are taken, and the credits of the other
    +      // 3 x LANES are those that its last groups need
           ready_hold_low = 1'b1;
    -      ready_allowance = frame % 2 == 0 ? 49 : 0;
    +      ready_allowance = frame % 2 == 0 ? 64 - 3 * LANES : 0;
           for (int n = 0; n < 128; ) begin
             beat_t beat;
             beat = stim_beats[stim_base[0] + n];

* ``LANES`` becomes 4, the lane count of the release 4.0 block. The three
  per-lane covers size their counters and loops by it, and take the lane of
  a result as pixel ``n mod LANES``.
* The first frame of each pair now takes ``64 - 3 x LANES`` beats (52 at four
  lanes, 49 at five) before ``result_tready`` is held low. Its last
  ``3 x LANES`` beats then fill the buffer and hold every credit, which is the
  state that the test was written to reach, so the second frame still starts
  short of credits.
* The two comments that gave 15 and 49 now give the same rule in ``LANES``.

``CASES_FOLDER`` stays ``build/eco2/src/tests/cases/``, as in the ``data``
entry of ``eco/fxe_l4.json``. No run, check or cover changes.

Per-lane covers
~~~~~~~~~~~~~~~

In the dispatcher, group ``g`` of a tile is pixels ``L g`` to ``L g + L - 1``
and lane ``l`` takes pixel ``L g + l`` (Sancerre-FXE specification, section
Pixel dispatcher). The pixel counter restarts at 0 for every tile, so the
lane of a result is ``n mod L``, with ``n`` the pixel's raster number inside
its tile. The packer writes a tile's results in pixel order, four a beat, in
64 beats, so the bench's ``n = 4 x (beat of the tile) + position in the
beat`` is that number. At four lanes the lane of a result is therefore its
position in the beat.

The counts below are those of ``build/signoff/l4_function/bench``, with the
locked bench's counts by pixel ``n mod 5`` beside them. Every lane 0 to 3 is
hit in each cover, so no case had to be made anew, and the generator, the
cases and ``eco/l4.mk`` are unchanged for them.

====================================== ===== =============================== ===============================
cover                                  run   release 4.0 bench, lanes 0 to 3 locked bench, ``n mod 5``
====================================== ===== =============================== ===============================
``edge_lane_N``                        9     1,025, 956, 968, 986            807, 783, 784, 786, 775
``default_frame_lane_N``               6     8,768 each                      7,124, then 6,987 each
``phase_192_not_64_lane_N``            7     779, 794, 809, 801              644, 634, 631, 636, 638
====================================== ===== =============================== ===============================

Each cover's lanes add up to its total (3,935 flagged results, 35,072 results
of the reset-value frame, 3,183 results that phase 64 would change). The
generator's own lane checks still count five lanes. At four lanes the lanes
are the beat slots, for which it already requires a flagged result in the
``edge_flag`` case.

Run 4 now prints ``COVER eye_after_stall 128``, as at five lanes.
``COVER release_in_stall`` is 4 at four lanes (3 at five): the four beats
taken in the stall return 16 credits, which admit four whole groups with no
result to spare.

Gate checks
~~~~~~~~~~~

At four lanes the packer's direct path gives at most one beat a cycle
(``beats_in`` is 0 or 1), so ``entry_second`` is constant 0 and
``entry_write`` equals ``entry_first``. The release 2.0 fault
``body_first_beat_only``, which enables an entry's gate with ``entry_first``
alone, is then the correct design (Sancerre-FXE design review, section
Release 4.0, finding F2). We ran the release 2.0 set of faults on the
four-lane copy to show it::

    make l4-assertions L4_FAULT_PATCHES=eco/lp_faults L4_FAULTS="body_every_cycle:body_clocked_on_write \
        body_first_beat_only:body_holds_written_beat head_when_free:head_loads_held_beat \
        constants_on_stale:constants_load_when_empty constants_without_stale:constants_load_on_request \
        constants_late:constants_hold_loaded_set"

    unbroken: passes
    body_every_cycle: body_clocked_on_write fired
    body_first_beat_only: passes, body_holds_written_beat did not fire
    head_when_free: head_loads_held_beat fired
    constants_on_stale: constants_load_when_empty fired
    constants_without_stale: constants_load_on_request fired
    constants_late: constants_hold_loaded_set fired

The ``body_first_beat_only`` copy printed ``BENCH PASS`` with no assertion
failure, so the target failed on it. The coverage of the release 4.0 runs
agrees, since the two-beat arms of the packer's write pointer are never taken
(section Results).

For release 4.0 that fault is replaced in ``eco/l4_faults`` by
``body_write_late``, the entry's write enable registered one cycle late, so
that the gate opens in the cycle after the write. A four-lane entry sees this
at its first write. The other five faults are those of release 2.0, whose
patches apply to the four-lane copy as they are. ``make l4-assertions``
applies each fault to its own copy under ``build/l4/faults/NAME``, runs run 2
(``+test=stalls +case=random +seed=1``) in the four-state simulator, and
passes only when every broken copy fails with its own assertion's name and
the unbroken copy passes::

    unbroken: passes
    body_every_cycle: body_clocked_on_write fired
    body_write_late: body_holds_written_beat fired
    head_when_free: head_loads_held_beat fired
    constants_on_stale: constants_load_when_empty fired
    constants_without_stale: constants_load_on_request fired
    constants_late: constants_hold_loaded_set fired

=========================== =================== ================ ===========================
fault                       first failure of    failures of it   bench at the ports
                            its assertion (ns)  in the run
=========================== =================== ================ ===========================
``body_every_cycle``        229.5               19,044           fails at 1,961.5 ns
``body_write_late``         1,950.5             6                fails at 1,956.5 ns
``head_when_free``          229.5               7,286            passes
``constants_on_stale``      2,107.5             48               fails at 2,119.5 ns
``constants_without_stale`` 229.5               18,620           passes
``constants_late``          1,590.5             112              passes
=========================== =================== ================ ===========================

``body_write_late`` also fires ``body_clocked_on_write`` six times, and the
bench stops when the head takes an entry that was not yet clocked
(``result_tlast x``). ``constants_on_stale`` and ``constants_late`` also fire
``constants_load_on_request``, as in release 2.0. We built the
``body_write_late`` copy in Verilator with the options of ``bench/bench.mk``
as well (under ``build/l4/vtmp``), and its run 2 stopped at
``body_holds_written_beat`` of entry 0 at 1,951 ns.

Results
~~~~~~~

``make l4-function`` runs the function checks of ``fxe_l4`` on the copy with
the release 4.0 bench::

    signoff run signoff/fxe_l4.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/signoff/l4_function

================= ======================= ================================= =================================
check             bar                     release 2.0 (``lp_function``)     release 4.0 (``l4_function``)
================= ======================= ================================= =================================
lock, design      twelve runs at most     pass                              pass
bench             twelve runs, 40 s       all pass, 4.3 s of simulation     all pass, 2.6 s of simulation
coverage, lines   90%                     99.4% (639 of 643)                99.4% (615 of 619)
coverage,         90%                     99.3% (288 of 290)                98.2% (273 of 278)
branches
mutants           26 of 30                30 of 30 (26 caught, 4 hung)      29 of 30 (25 caught, 4 hung)
control mutants   14 of 20                18 of 20, one more proved         18 of 20 (14 caught, 4 hung)
                                          equivalent and replaced
throughput        1.0 and 1.33            1.2567 sustained, 1.6667 peak     1.1049 sustained, 1.3333 peak
================= ======================= ================================= =================================

The lines not reached are those of release 2.0 (dispatcher lines 614 to 615
and 635 to 636). The regroup block, which the parameter switches off at four
lanes, is not counted. The branches not reached are those two and the
two-beat path of the packer's write pointer (``write_next``, packer line
123: the arm for two beats and both arms of its wrap test), which four lanes
never take.

The draw placed its mutants much as at five lanes (bit 41 of
``g_entry[8].body_q`` stuck at 0 and bit 7 of lane 1's ``lo_y_q`` stuck at 1
again, and the case item ``2'b01`` of the credit test stuck at 1, which run 3
catches). One lies on a gate of the beat buffer, the test enable of entry 9's
gate stuck at 1, which run 3 also catches, and none on the gate enables. No
survivor can be seen at the ports:

* Bit 6 of ``credits_taken + 7'd4`` stuck at 1 in ``room_taken[1]`` (mutant
  1, new at four lanes). ``room_taken[1]`` says that a full group fits once a
  beat's four credits have returned, and it is registered only on an
  insertion, which needs ``credits_kept`` of at least 4. The credits never
  exceed 48, so ``credits_taken`` is then 0 to 44, the sum 4 to 48, and the
  test is true with or without bit 6. At five lanes the same test is false
  when no credit is left. The proof found no difference in 7 frames and
  stopped at its frame limit. Applied by hand to a copy under
  ``build/l4/vtmp``, the mutation passes all twelve runs in Verilator.
* The core reset of the dispatcher's ``pixel_q`` stuck inactive, and
  ``ins_eye_q`` loading on cycles without an insertion (mutants 100 and 104),
  the two survivors of releases 1.2 and 2.0 (section Mutants), in logic that
  the four-lane patch leaves as it is.

The twelve runs and the four-state check also pass in the four-state
simulator (``make bench-four-state bench-xcheck BENCH_DESIGN=eco/fxe_l4.json``,
into ``build/l4/vtmp/bench``), with the same per-lane counts. Its workload
run prints ``FIGURE sustained_pixels_per_cycle 1.1048`` over the same 126,909
cycles, so the two simulators differ only in the rounding of the last digit.

Two further draws (``--seed 2`` and ``--seed 3``, into
``build/signoff/l4_mutants_seed2`` and ``_seed3``) give 27 and 30 of 30
mutants and 18 and 18 of 20 control mutants, as releases 1.2 and 2.0 do.
Their seven survivors are the seven of release 1.2 that no test at the ports
can catch (section Further mutant draws): bits 14 and 11 of the fill
selector's ``over_y`` difference, lane 3 without reset, the reset term of
lane 3's ``a_valid_q``, the inverted first stage of the toggle synchronizer
(seed 2), the inverted ``next_full_next`` and the flush counter that keeps
its count (seed 3). Each draw also set one mutant aside by the sign-off's
rule and proved one equivalent.

Gaps
~~~~

* The mutant draws at four lanes put no mutant on the lane count itself,
  which is a parameter, and the credit test's bit 6 survives as above.
* The gate faults run with run 2 only, and only ``body_write_late`` was also
  run in Verilator.
* The two-beat path of the packer stays in the four-lane RTL and is never
  exercised. The release 4.0 RTL keeps it because only the lane count
  changes.
* The generator's own lane checks still count five lanes (section Per-lane
  covers).
* Gate-level runs are left to sign-off and were not run here.

Release 5.0: half-width SRAMs
-----------------------------

Release 5.0 is release 4.0 with each 256 x 64 window bank built from two
``fakeram7_256x32`` macros, sixteen in all (specification,
section Release 5.0). The RTL change is ``eco/m32_rtl.patch``, which make
applies after the release 4.0 patches to a copy under ``build/m32/src``
(``make m32-sources``). It changes only the body of the bank wrapper
``fxe_sram``, whose ports stay as they are. ``u_low`` holds bits 31:0 of the
window word (sample ``c``) and ``u_high`` bits 63:32 (sample ``c + 1``), at
the same address and with the same clock, chip enable and write enable. After
``make l4-sources``, ``diff -r build/l4/src build/m32/src`` shows
``rtl/fxe_sram.sv`` and the patch list in the input digest, and no other
line.

The model, the cases and the testbench are those of release 4.0: the locked
files and the three testbench patches, with ``tb/fakeram7_256x32.v`` in place
of ``tb/fakeram_256x64.v``. ``make m32-model`` passes (83 model tests, the
copy's cases against its generator, and the copy's cases identical to those
of release 1.2). The run list is the ``bench`` entry of ``eco/fxe_m32.json``,
the twelve runs of release 4.0.

SRAM model
~~~~~~~~~~

The platform's own Verilog model of the half macro ORs a write into the old
word and drives X while the chip enable is low (Sancerre-FXE design review,
section Release 5.0), so the bench uses a model of our own,
``tb/fakeram7_256x32.v``. It behaves as the 256 x 64 model does at half the
width:

* A write cycle also reads, and ``rd_out`` takes the word as it was before
  the write.
* With ``ce_in`` low, ``rd_out`` holds its last word and no write takes
  place.

Two short testbenches in the four-state simulator check the model, and
``make m32-sram-model`` runs them (CI runs it too):

============================== ========================================================== =========================
testbench                      what it does                                               result
============================== ========================================================== =========================
``fakeram7_256x32_tb``         writes two addresses and reads them back; writes a new     every check passes
                               word and reads the old one in the same cycle, the new one
                               in the next; holds ``ce_in`` low for five cycles with a
                               read, a write and idle cycles offered, then reads the
                               address of the dropped write; writes and reads all 256
                               addresses
``fakeram7_256x32_pair_tb``    two half models side by side against one 256 x 64 model,   0 of 20,000 cycles differ
                               256 writes, then 20,000 cycles of random address, data,
                               chip enable (75%) and write enable (33%), the 64-bit read
                               word compared after every edge
============================== ========================================================== =========================

The pair check is seen to fail on a bad model. With the platform's own model
of the half macro in place of ours, all 20,000 cycles differ, and the target
passes only because the check failed it.

Gate checks
~~~~~~~~~~~

``make m32-assertions`` runs the gate assertions with the faults of release
4.0 (``eco/l4_faults``) on the release 5.0 copy, each fault in its own copy
under ``build/m32/faults/NAME``, with run 2 in the four-state simulator::

    unbroken: passes
    body_every_cycle: body_clocked_on_write fired
    body_write_late: body_holds_written_beat fired
    head_when_free: head_loads_held_beat fired
    constants_on_stale: constants_load_when_empty fired
    constants_without_stale: constants_load_on_request fired
    constants_late: constants_hold_loaded_set fired

For every fault the first failure time, the count of failures and the
outcome at the ports equal release 4.0's (section Release 4.0: four lanes,
Gate checks).

Results
~~~~~~~

``make m32-function`` runs the function checks of ``fxe_m32`` on the copy::

    signoff run signoff/fxe_m32.toml --only lock,design,bench,coverage,mutants -j 6 \
        --out build/signoff/m32_function

================= ======================= ================================= =================================
check             bar                     release 4.0 (``l4_function``)     release 5.0 (``m32_function``)
================= ======================= ================================= =================================
lock, design      twelve runs at most     pass                              pass
bench             twelve runs, 40 s       all pass, 2.6 s of simulation     all pass, 3.3 s of simulation
coverage, lines   90%                     99.4% (615 of 619)                99.4% (615 of 619)
coverage,         90%                     98.2% (273 of 278)                98.2% (273 of 278)
branches
mutants           26 of 30                29 of 30 (25 caught, 4 hung)      29 of 30 (25 caught, 4 hung)
control mutants   14 of 20                18 of 20 (14 caught, 4 hung)      18 of 20 (14 caught, 4 hung)
throughput        1.0 and 1.33            1.1049 sustained, 1.3333 peak     1.1049 sustained, 1.3333 peak
================= ======================= ================================= =================================

The twelve run logs equal release 4.0's line for line, apart from the source
paths and the wall time, so every ``COVER`` and ``FIGURE`` line is unchanged.
The twelve runs and the four-state check also pass in the four-state
simulator (``make bench-four-state bench-xcheck BENCH_DESIGN=eco/fxe_m32.json
BENCH_BUILD=build/m32/bench``), with 1.1048 sustained as in release 4.0.

The mutant draw is release 4.0's but for one mutant. Release 4.0's mutant 7
(lane 3 bank 0's write enable stuck at 0) gives way to mutant 6, the clock
pin of lane 1 bank 0's high half stuck at 0, which run 10 catches. The
survivors are release 4.0's three, all in the dispatcher, which the patch
leaves as it is, and none can be seen at the ports: bit 6 of
``credits_taken + 7'd4`` in ``room_taken[1]`` (mutant 1, section Release 4.0:
four lanes, Results), which, applied by hand to a copy under
``build/m32/bench/credit_bit6``, passes all twelve runs, and mutants 100 and
104 (section Mutants).

Two further draws (``--seed 2`` and ``--seed 3``, into
``build/signoff/m32_mutants_seed2`` and ``_seed3``) give 28 and 30 of 30
mutants and 18 and 18 of 20 control mutants (release 4.0: 27 and 30, 18 and
18). Their survivors are among release 4.0's of the same draws, which no test at
the ports can catch: bits 14 and 11 of the fill selector's ``over_y``
difference, the reset term of lane 3's ``a_valid_q`` and the inverted first
stage of the toggle synchronizer (seed 2), the inverted ``next_full_next``
and the flush counter that keeps its count (seed 3).

``signoff run signoff/fxe.toml --only lock,design`` still passes on release
1.0 with the new files in ``tb/``.

Gaps
~~~~

* The gate faults run with run 2 only.
* The gaps of release 4.0 stay: the packer's two-beat path is never
  exercised, and the generator's own lane checks count five lanes.
* Gate-level runs, the equivalence of the routed netlist and the scan shift
  are left to sign-off and the project's checks on the layout (run r35).

Releases 2.1 to 5.1: restart behind a held beat
-----------------------------------------------

Releases 2.1, 3.1, 4.1 and 5.1 start a frame that abandons another one at
the fourth core edge after its start-of-frame beat, whether or not a result
beat of the old frame is held, and hold the output credits at zero until
that beat and its credit pulse have passed (interface specification,
Updates and frames). The patch ``eco/restart_rtl.patch`` applies last to
the sources of all four parts.

The testbench gains one directed test, run 7b ``held_restart_update``,
chained after ``restart`` in run 7. It reads the ``held_restart`` case,
which the part's own copy of the generator writes (``+part_cases``): a
frame of 2 x 1 tiles at phase 252, threshold 29 and window base (-26, -8),
cut off after the first beats of tile 1's step refill, the same frame
again, and then the frame at phase 149. The generator stops unless the
other phase changes more than half of the results of each of the last two
frames (it changes 428 and 419 of 512). The test programs and updates the
first segment, shifts in the phase 149 segment without an update, holds
``result_tready`` low from the step refill until a beat of tile 0 is on
offer, sends the new start of frame, pulses ``ring_in_update`` about 300
cycles later and raises ``result_tready`` 667 cycles after the start of
frame. It fails unless all 128 reload beats of the new frame are taken
while the old beat is still on offer, every result of the new frame equals
the model's at phase 252, and the frame after it equals the model's at
phase 149.

On copies without the RTL patch (releases 2.0 to 5.0) the test fails on
all four parts, with the loader having taken 1 of the 128 reload beats, and
with that check set aside the new frame's first beat carries the phase 149
result. With the patch it passes on all four. The other eleven runs give the
same logs with and without the new patches. Run 7's held restart, which
has no update, passes on the unmended design too, which is why the fault
went unseen.
