Sancerre-FXE design review
==========================

The plan was reviewed before design work by working concrete cases through
it, and later against further cases that were found by reading the plan and
the requirements. Each row gives the failing case, its severity, the fix that
the specification now carries, and the test or run that shows it. Runs of the
testbench are named by their ``+test`` plusarg (see the verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Credits taken at lane exit with a two-beat packer: eight groups finish
       on eight consecutive cycles, a credit needs at least three cycles to
       return, and the rate falls to 0.8 pixel per cycle. Checking room
       without credits drops the beats in flight when ``result_tready``
       falls.
     - critical
     - Room is reserved when a group is inserted. The buffer holds every
       group in flight plus the credit loop, 12 beats at four lanes
       (specification, Output credits).
     - ``workload`` prints peak and sustained throughput. ``stalls`` and
       ``long_stalls`` check that no beat is lost or reordered.
   * - R2
     - A step refill that wrote the new words into the physical columns that
       fall out (O to O+3) leaves new column 27 unwritten, so footprints at
       columns 27 to 30 on every later tile of a row read wrong words.
     - major
     - New columns 27 to 30 go to physical O+31, O, O+1 and O+2, and the
       offset then becomes O+4 (specification, Refills).
     - ``window``: a field whose samples encode their own column and row,
       with footprints at window columns 27 to 30 on later tiles, checked
       bit for bit against the model.
   * - R3
     - Choosing the lane count by the cell count nearest 50,000 can choose
       three lanes, which miss both throughput targets, or five, which the
       four-corner floorplan cannot hold.
     - major
     - Four or five lanes, whichever is nearer 50,000 placed cells. Three
       stay legal in the RTL only. A five-lane choice redraws the floorplan
       first. The refill starts after the last read of a tile.
     - First synthesis records both counts in the run records. The
       floorplan check compares the macro count with the pair sites.
   * - R4
     - A clamp to the window alone lets a pixel at the frame's first tile
       with outward motion land at a negative position, which wraps in
       unsigned 12.3.
     - major
     - The clamp range is the intersection of the window and the frame
       (specification, Frame, tiles and window).
     - ``edges``: frames of 1 x 1, 2 x 2 and 256 x 1 tiles with outward
       motion at every edge, and a testbench assertion that every result
       lies inside the frame.
   * - R5
     - A core reset during a full reload, with the reader holding a beat
       valid, misframes every later tile.
     - major
     - After a core reset the loader drops beats until a start of frame. A
       start of frame in mid-frame abandons the old frame.
     - ``core_reset``: core reset during a full reload and during a step
       refill with the reader holding valid, and a start of frame offered in
       the first cycle after the reset.
   * - R6
     - Clock gates enabled by a stage's own valid bit held that valid bit
       through a reset, so a ghost slot circulated forever.
     - major
     - Valid, trip and every control register are on the free-running clock.
       Only data registers are gated, by the valid bit entering the stage.
     - The four-state check (no control output unknown after reset) and
       ``core_reset`` with slots in mixed states.
   * - R7
     - All lane pipeline registers in the 20 um channel would fill it to 58%
       before any logic, and about 970 nets would cross each channel mouth.
     - major
     - Only the pin-facing registers stand in the channel. The later stages
       get an open region in front of the channel mouth, kept free of other
       units.
     - First placed netlist: each lane's cell area in its channel and region
       and the congestion at the four channel mouths, in the run records.
   * - R8
     - An SRAM fed along 42 um of M5 alone drops about 47 mV, 6.7% against
       the 2% limit.
     - major
     - Every SRAM gets a macro grid of M5 and M6 straps at the core pitch.
     - Grid-only IR estimate on the floorplan with 3 mW per SRAM, then the
       sign-off IR check.
   * - R9
     - The search indices allowed two readings, so a model and the RTL could
       fill from different footprints.
     - minor
     - Trip k samples w(k-1) and computes w(k). The fill uses the footprint
       read at w(2) (specification, Search arithmetic).
     - ``fill`` and the model's own tests: a non-uniform field with w(1)
       different from w(2) and the residual above the threshold.
   * - R10
     - A ring reset after an even number of updates left the toggle at its
       reset value, so the core never saw the defaults. A one-cycle core
       request can be missed by the ring clock.
     - minor
     - The ring node flips the toggle in its first cycle after a ring reset.
       The core's request is a level held until the ring answers.
     - ``ring_reset`` after two updates, and ``core_reset`` with the
       programmed values checked afterwards.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A start of frame in mid-frame abandons groups that hold credits, and
       credits returned only by departing beats are lost. After a few
       restarts the dispatcher can never insert again.
     - major
     - After an abandon every credit is free again, once the packer has
       emptied (interface specification, Where requests meet).
     - ``restart``: several restarts in a row, one of them with
       ``result_tready`` low. ``slow_reader`` runs the credits out and back
       one beat at a time.
   * - S2
     - A frame that starts in the first cycle after a core reset ran with
       the default configuration, because the ring's answer arrives about
       50 core cycles later.
     - major
     - ``tile_tready`` stays low after a core reset until the ring's answer
       has been copied into the pending set (interface specification,
       Resets).
     - ``core_reset``: a start of frame offered in the first cycle after the
       reset, and that frame checked with the programmed configuration.
   * - S3
     - A core reset shorter than a ring period leaves the request toggle
       where it was, so the ring never answers and the core keeps its
       defaults.
     - major
     - The core reset is stretched to 128 core cycles, and the request is a
       level that is low during the stretch (specification, Resets).
     - ``core_reset``: short core resets after one and after two ring
       updates.
   * - S4
     - Abandoning a frame while a result beat is offered and stalled would
       withdraw or change that beat, which AXI4-Stream forbids.
     - major
     - The offered beat is held until accepted, and only the results behind
       it are dropped. At most one beat of the old frame precedes the new
       start of frame.
     - ``restart`` with ``result_tready`` held low during a restart, and the
       stability assertion on every offered beat.

Review of the landed design
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - Each bank was clocked with the registers that write it, so its 50 ps
       of hold at every input took 2,281 hold buffers (run r10), 4,165 once
       the logic in front of the bank pins stayed beside them (run r11).
     - moderate
     - The clock stage clocks each bank 45 ps at FF ahead of its earliest
       launching register, and at most 100 ps at SS ahead of its earliest
       read register, by a query of the tree (clocking notes, Bank clock
       lead). No hold buffer is left at a bank input, and the read cycle
       gains about 100 ps at SS.
     - Run r12, with ``scripts/report_bank_clock.tcl`` on the routed
       database. The closure run r13.
   * - L2
     - The equivalence job switched to ``golden_x: dont_care``, under which
       a netlist may give any value where the reference holds an x. The
       reference held two: the dispatcher's tile position registers
       (``x Const``) and the packer's holding register index (``x Index``).
     - moderate
     - Both constructs were rewritten without changing a function. The job
       now runs only with ``golden_x: free`` and stops where the reference
       holds such a finding, which it was seen to do on the old RTL.
     - Run r10. The placed netlist in CI and the routed netlist in
       ``make signoff`` prove equal with ``golden_x: free``.
   * - L3
     - The legalizer moved cells by up to 113 um after global placement and
       stretched the placed wire length by 20%, because repeaters far from a
       fence joined it, the logic at the bank pins joined no fence, and
       cells that placement put in a fence beside their lane's cells were
       pushed out.
     - minor
     - Fence membership follows placement and counts the banks as lane
       loads (floorplan notes, Legalization). The largest move is 44.5 um,
       the mean 0.36 um.
     - Run r11. Every legalization writes its moves to a report.
   * - L4
     - An update and a shift on the same ring edge, an update in the cycle
       of a frame start, and a core reset while the ring answers an earlier
       one were not specified at the ports or tested.
     - minor
     - Each outcome is stated in the interface specification (Configuration
       ring, Requests that meet) and the reference model. The RTL already
       met them.
     - ``update_with_shift``, ``update_at_frame_start`` and
       ``reset_in_answer``, each with a cover, in the sign-off bench.
   * - L5
     - The integration notes gave the views of run r08, while the signed-off
       layout was the one with the ECO stage.
     - minor
     - Every figure in the documents and the README names the run and
       commit that made it, from the closure run.
     - Run r13.

Release 1.1
-----------

The edge flag of release 1.1 goes in as an ECO on the routed database of
release 1.0. The plan of that change was reviewed in one round against the
requirements and the routed design.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A spare ``SDFHx1`` with every input tied still has a scan input, so
       the scan trace finds a scan register in no chain and fails. A spare
       in a lane region drives nothing and joins no lane group, so
       legalization pushes it out of the lane's exclusive fence and the
       floorplan check counts it as a fault.
     - major
     - Spare flops are stitched into the nearest chain of their clock, with
       D tied and the scan enable on the ``scan_en`` tree. Spares inside a
       lane region join that lane's fence group.
     - Scan shift through all nine chains on the ECO layout with the spares
       in, and the floorplan check on the ECO placement: all chains traced,
       0 cells on the wrong side of a lane fence (runs r16, r17). The
       generated spare list ``eco/spare_cells.tsv`` gives each spare's
       region.
   * - E2
     - On an interior tile at phase 255, trip 3 gives ``n = -150``, below
       ``L``, and the residual of 647 marks the pixel disoccluded. Its
       result is the fill sample, 20 samples inside the window, yet bit 15
       would say that the clamp range held it. At tile column 0 with base
       -14 the low bound is the frame's edge, 14 samples inside the
       window's, so a flag defined by the window's edge alone is wrong
       there.
     - major
     - The flag is set on found results only. The interface specification
       says that the bound that acted may be the window's edge or the
       frame's (specification and interface specification, Result word).
     - Directed edge-flag cases of the testbench, each with a cover and
       checked against the model: clamped and disoccluded (flag clear),
       clamped at the frame's edge on the first and last tile column and
       row, and at the window's edge inside the frame. The model's
       hand-worked tests of the same cases. Every cover hit in run r17.
   * - E3
     - The new slot bit ``w_edge_q`` must stand within two rows of a
       scripted site, but placing it at free sites near its loads gives it
       none. Adding it to the slice groups of release 1.0 stops the rebuild
       of release 1.0 (slice groups that match no register), and naming it
       only in the report fails for want of a site.
     - major
     - The ECO computes each site by the slice stage's rule (the next slot
       after the lane's last W-stage register in its column), places the
       flop within two rows of it and writes a sites file of its own, which
       the rebuild of release 1.0 never reads. The routed rows at the slot
       are full, so the site is the free place nearest to the slot along the
       column, 0.9 to 4.1 um from it (run r16).
     - Slice report of the ECO layout: the 95 groups of release 1.0, the
       five W groups with the ``w_edge_q`` sites, each flop on its site
       (run r17). The rebuild of release 1.0 gives the ``final.def`` digest
       of run r15.
   * - E4
     - The plan counted about 80 new registers. Synthesis keeps registers,
       so the netlist of release 1.0 already holds 68 bit-15 registers at
       zero (5 in the fill selectors, 56 in the beat buffer, 3 holding and
       4 head register bits), and only the fill selector's D input is
       tied. A script written to the plan would create 63 flops whose
       names already exist.
     - major
     - The change is five new W-stage flops, one per lane, and the fill
       selector's bit-15 logic. The packer is untouched.
     - The netlist comparison finds 5 registers added and 5 changed, and
       the ECO report lists the cells added by master (run r16). The routed
       ECO netlist is proved equal to the patched RTL (run r17).
   * - E5
     - The ECO's sign-off configuration had the limits of ``fxe`` and no
       targets of its own, so an ECO that adds 2,000 cells or reroutes
       most nets would still pass.
     - minor
     - Goals on the frozen figures, set before the first ECO run: no cell
       of release 1.0 moved, and caps on the cells added and the nets
       rerouted.
     - Sign-off goals of ``fxe_eco1``: 0 moved, 0 resized, 219 of 300
       added, 5 of 20 removed, 249 of 500 nets rerouted (run r17).

Release 1.2
-----------

The phase reset value of release 1.2 goes in as a metal-only ECO on the
spare cells of release 1.1. The plan of that change was reviewed in one
round against the requirements and the routed release 1.1 design.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - The synthesized register names carry the reset value:
       ``u_ring.segment_q[7]$_SDFFE_PP1P_`` becomes ``...$_SDFFE_PP0P_``
       with reset 0. The comparison of release 1.1 pairs registers by full
       name, so it finds four registers added and four lost and stops, and
       the signatures of the registers that read them change too.
     - major
     - Registers are paired by their RTL name, and the four keep their
       release 1.1 names in the layout. Release 1.2 has a comparison of its
       own, so that of release 1.1 stays as it is.
     - The comparison report of release 1.2: 8,839 registers paired, four
       changed, none added or lost (runs r19, r20). Release 1.1 still
       rebuilds with the ``final.def`` digest of run r17.
   * - P2
     - The four registers stand within 5 um of each other near (62 to 67,
       60 to 62) um, and only spare cluster 15 is within 12 um. The
       active-low core reset at ``phase_q[7]`` is ``net918``, which runs on
       M6 with an M7 jog. Tapping it strips and reroutes the net on M1 to
       M5, so its M6 and M7 shapes and vias change and the ``[frozen]``
       check from V5 up fails.
     - major
     - Only nets whose release 1.1 wires lie on M1 to M5 are tapped (here
       ``net917``, the unbuffered source). The stage reports each tapped
       net's top layer and stops on one that reaches M6.
     - Patch and spare plan reports with each rewired net and its top
       layer, and the ``[frozen]`` check of ``fxe_eco2`` with no exception
       (runs r19, r20).
   * - P3
     - An AO22 is positive in every input. Wired to the old D net, the
       register's reset and a tie, it gives ``old_D & rst`` or ``old_D``,
       never ``old_D & !rst``. ``shadow_q[7]`` wired so with the ring reset
       reads 0 whenever the ring is out of reset, and a programmed phase of
       192 runs as 64.
     - minor
     - An AO22 takes the active-low reset, with B1 and B2 on the low tie.
       The inverter and NOR2 take the active-high reset.
     - Equivalence of the routed netlist with the twice-patched RTL (runs
       r19, r20). A testbench case that programs phase 192 and checks the
       results against the model.
   * - P4
     - Marking the used spares in ``eco/spare_cells.tsv`` breaks the
       ``[[rebuilt]]`` item of release 1.1, which holds that list to what its
       spare stage writes, so ``fxe_eco1`` fails in every ``make signoff``
       and no run passes at all three levels.
     - minor
     - Release 1.2 writes its own spare list, ``eco/eco2_spare_cells.tsv``,
       held to its build by ``signoff/fxe_eco2.toml``. The list of release
       1.1 is left as it is.
     - SIGNOFF PASS of ``fxe_eco1`` and ``fxe_eco2`` in one
       ``make signoff`` (run r20).

Release 2.0
-----------

Release 2.0 is a new layout of the release 1.2 function with clock gates on
the beat buffer and the constant copies, aimed at 14.0 mW of logic power and
6,000 um2 of cells. Its plan was reviewed in one round against the
requirements, the whole plan, the release 1.2 design and the per-instance
power of the release 1.0 layout on the workload.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - Q1
     - The layout keeps release 1.2's core of 24,202.5 um2. With the taps
       (89 um2), the ten SRAMs (7,022.4 um2) and cells at the area goal,
       utilization is about 54%, and the layout target check passes only
       55.0 to 57.0%. Any cell area under about 6,200 um2 fails a check that
       ``make signoff`` runs at every level.
     - major
     - The outline is release 1.2's, held by ``[frozen]`` and the die-area
       goal. For ``fxe_lp`` the target check holds the die and core to those
       of the routed release 1.2 database and reports utilization. The 56%
       set the outline at RTL freeze and is not applied again.
     - The layout target check with ``CHECKS_OUTLINE`` (``make lp-checks``),
       seen to fail on a die 0.68 um narrower; the ``[frozen]`` check of
       ``fxe_lp``.
   * - Q2
     - Setting the flow's hold margins to the sign-off's fails port hold,
       because the flow reads the long nets behind the port buffers up to
       14 ps kinder than sign-off (run r07), so ``tile_tdata`` to
       ``u_loader.staged_data_q`` ends near -14 ps at FF. The port paths
       keep 733 of the 2,965 hold buffers, so halving the count is out of
       reach as planned.
     - major
     - The flow keeps the 25 ps port hold uncertainty. Hold buffers are
       counted by cause, port paths aside. The target, 1,900 outside the
       port paths in the routed database, was set from a trial placement,
       clock tree and routed round of the gated RTL before closure.
     - Runs r23 (release 1.2 by cause) and r24 (the target), and the hold
       buffer count of ``make lp-checks``, which fails above the target.
   * - Q3
     - The two power goals bound the same thing twice. The SRAMs add a fixed
       58.22 mW, so a layout at 14.0 mW of logic gives 72.22 mW and fails a
       block power goal of 72.2 mW.
     - minor
     - One goal, ``logic_power_mw`` at most 14.0 mW. The block's power
       follows and is reported.
     - The ``goals`` check of ``fxe_lp``.
   * - Q4
     - The constant copies were counted as 655 flops loaded at a tile or
       frame start. They are 630, of which ``flush_q`` and ``col_offset_q``
       (30) have a reset and load often. A gate on ``tile_end`` loads the
       other 600 before the clamp range moves, so a whole tile is one tile
       off. A gate on the column offset's condition loads them 18 cycles
       after the last insert while a pixel stays 24 cycles, so pixels 250 to
       255 take the next tile's range.
     - minor
     - One gate per lane for the 600 flops, enabled by ``consts_load``.
       ``flush_q`` and ``col_offset_q`` stay on the free-running clock.
     - The locked testbench on the release 2.0 RTL, which checks every
       tile's last pixels against the model, and the assertion
       ``constants_load_when_empty`` (verification notes, Release 2.0:
       clock gates).
   * - Q5
     - Checks of the new gates in a bench file beside the locked testbench
       cannot run: the bench may not reach inside the design, its runs
       repeat on the synthesized and routed netlists where the gated
       registers lose their RTL names, and an extra bench does not count at
       a release.
     - minor
     - The checks are assertions in the release 2.0 RTL, which the locked
       testbench runs on the RTL.
     - ``make lp-assertions``: each of the six assertions fires on its own
       broken enable and the unbroken copy passes (verification notes,
       Release 2.0: clock gates).

Checked and found sound in the same round: gating the beat buffer and the
constant copies with enables that the RTL already has behaves as the hold
muxes do through result stalls, abandoned frames, a reset of either domain
and scan shift, and logic power after the two gated groups was estimated
near 12.7 mW from the release 1.0 report.

Release 3.0
-----------

Release 3.0 is the release 2.0 function closed at 1.2 GHz (0.833 ns) on
``clk_core`` in the functional mode, as a new layout inside the pins and
outline of release 1.2. Its plan was reviewed in one round against the
requirements, the whole plan, the limits of ``fxe_hs`` and the release 2.0
design with its timing at SS.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - A stage has 803 ps at 0.833 ns after uncertainty. I1, P1, I3, P2 and
       I2 needed 951, 947, 945, 917 and 916 ps in release 2.0, W 495 ps and
       A 710 ps against the early bank clock, and R cannot take logic, so
       even a perfect rebalance leaves the loop about 260 ps short.
     - major
     - A trial synthesis and placement of the rebalanced RTL at 0.833 ns,
       with SLVT allowed, gives each stage's worst path, the added flops and
       the SLVT share before the first layout. Synthesis at the grade's
       period recovered 110 to 150 ps a stage on its own (the 260 ps were
       counted from release 2.0's netlist, sized for 1.0 ns). The lean
       rebalance was kept, 30 flops a lane, and a full one with 138 flops a
       lane was dropped for area and power.
     - Run r28 (four trials stage by stage); setup at SS in the sign-off of
       ``fxe_hs`` (run r29).
   * - H2
     - ``result_tvalid`` and ``result_tuser`` come straight from the
       packer's head flops with +166.4 ps at 1.0 ns, so -0.3 ps at 0.833 ns.
       A two-head scheme would put a 2:1 mux in front of all 131 outputs
       and could send a beat of an abandoned frame.
     - major
     - The packer forms its next state for both values of
       ``result_tready``, which only selects in front of each register and
       the head gate's enable. The head keeps one beat on the port.
       ``result_tvalid``, ``result_tlast``, ``result_tuser`` and
       ``result_tdata`` come from flops that drive only their pins.
     - Output and ``result_tready`` paths at SS in the sign-off of
       ``fxe_hs``; the locked testbench's stall, abandon and restart runs on
       the release 3.0 RTL.
   * - H3
     - A cycle more on the loader's ``first_q`` or the packer's count and
       read-pointer decodes abandons the frame just started, loads a stale
       entry or sends the previous one again.
     - major
     - Each decode is a register loaded from next-state values: the
       loader's first-beat flag with the beat count, the packer's not-empty
       and room flags with the count, and one-hot read and write pointers.
       No cycle is added.
     - The locked testbench's restart, stall and workload runs on the
       release 3.0 RTL; the assertions ``decodes_follow_count``,
       ``pointers_one_hot`` and ``first_beat_decode``; equivalence of the
       routed netlist with the release 3.0 RTL.
   * - H4
     - The credit loop is 28 cycles with 12 credits a lane, so at five lanes
       the 13th group of a tile already waits. A register stage on the
       result path makes the loop 29 cycles, and a slot that misses its W
       pass waits 8 cycles more.
     - minor
     - The fill selector takes its second stage, and the credits grow to
       ``12 L + 4`` and the buffer to ``3 L`` beats besides the head, so the
       13th group still waits one cycle, 540 times on the workload as in
       release 2.0.
     - The workload's ``FIGURE`` lines (1.2567 sustained and 1.6667 peak
       pixels per cycle, as in release 2.0) and the throughput goals in the
       sign-off of ``fxe_hs``.
   * - H5
     - The sign-off's clock check holds port registers to 5% of the period
       or 30 ps of the mean arrival, so 45 ps meets the plan's 50 ps and
       fails at 0.833 ns.
     - minor
     - Port registers stay within 30 ps of the mean clock arrival.
     - The ``clocks`` group of ``fxe_hs`` and ``make hs-port-skew``, which
       compares each port register's early and late arrival with the mean
       over all registers of its clock at SS, TT and FF (release 3.0:
       20.7 ps at SS, 15.2 ps at TT, 12.2 ps at FF).

Not checked in that round: output margins on ``result_tdata``, hold at FF,
IR drop at 1.2 GHz, coverage and mutants of the new logic, the tile-stream
ports, and the lane area of carry-save words. The sign-off of ``fxe_hs``
covers each of them now except the lane area, which run r28 measured.

Release 4.0
-----------

Release 4.0 is the release 2.0 function at four lanes and eight SRAMs, in
an outline of its own. Its plan was reviewed in one round against the
requirements, the whole plan, the limits of ``fxe_l4``, the release 2.0
sources at four lanes and the locked testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The locked testbench was written for five lanes. Its
       ``eye_after_stall`` test takes 49 of a one-tile frame's 64 beats and
       then holds ``result_tready`` low, counting on the last 15 beats to
       fit the buffer with no credit left. At four lanes the buffer holds
       12 beats and the credits 48 results, so three groups wait for
       credits that never return, the loader holds the next frame, and the
       run stops at the watchdog. The bench's per-lane covers count five
       lanes by pixel modulo 5, so they pass at four lanes without showing
       that each real lane was hit.
     - critical
     - The locked files stay as they are. A release 4.0 testbench patch,
       applied after the two locked ones, sets the bench's ``LANES`` to 4
       and the test's allowance to ``64 - 3 x LANES`` beats (52), so the
       first frame still ends with a full buffer and no credit left. Every
       run, check and cover stays. Each per-lane cover is hit in all four
       lanes by the existing cases, so no case was made anew.
     - The twelve locked runs on the four-lane sources, run 4 stopping at
       the watchdog (``build/signoff/l4_function_locked``); the release 4.0
       bench's twelve runs with ``COVER eye_after_stall 128`` and every
       per-lane cover hit in lanes 0 to 3 (verification notes, Release 4.0).
   * - F2
     - At four lanes the packer's direct path gives at most one beat a
       cycle, so ``entry_second`` is constant 0. The release 2.0 fault
       ``body_first_beat_only`` is then the correct design, and a four-lane
       copy of the gate checks exits 1 on it.
     - major
     - The fault is replaced at four lanes by ``body_write_late``, the
       entry's write enable one cycle late. The other five faults of
       release 2.0 apply as they are.
     - ``make l4-assertions``: every gate assertion fires on its broken
       enable, and ``body_first_beat_only`` is seen to pass with no
       assertion firing when the release 2.0 set is run at four lanes.
   * - F3
     - The plan split release 2.0's 12.48 mW as 9.3 mW of lanes and 3.2 mW
       of shared units, so its estimate of 10.8 mW at four lanes did not
       follow from the measured split (10.20 and 2.28 mW).
     - minor
     - The estimate was made again from the measured split, and a trial
       placement and clock tree of the four-lane netlist, routed for the
       sign-off's power and split by unit, checked it.
     - Run r31: 9.76 mW on the trial (lanes 1.99 to 2.05 mW, loader 0.31,
       dispatcher 0.80, packer 0.36 mW), 9.74 mW on the first routed
       layout; 9.72 mW in the ``goals`` check of ``fxe_l4`` (run r32).

Not checked in that round: whether ``pin_order`` also compares the M9
supply pins, IR drop on the new grid, timing and hold in the new
floorplan, and the mutant draw at four lanes. The sign-off of ``fxe_l4``
now covers the pin order, IR drop, timing and hold (run r32), and the
function checks drew the mutants at four lanes (verification notes,
Release 4.0).

Release 5.0
-----------

Release 5.0 is the four-lane part of release 4.0 on sixteen half-width
SRAMs, in release 4.0's outline and pins. Its plan was reviewed in one
round against the requirements, the whole plan, the draft limits of
``fxe_m32``, release 4.0's floorplan, grid and run records, and the LEF and
Liberty views of both macros.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - Two 10 um channels a corner keep release 4.0's corner width, but
       with 2 um halos their rows are 6 um wide, and release 4.0's tap step
       removes every row under 14 um. The pin-facing registers of every
       bank then have no sites, and the slice placement cannot run.
       Channels wide enough for 14 um rows (18 um) need 138.88 um for two
       corners against a core of 137.16 um.
     - critical
     - The channels stay 10 um wide, and the halos lose no row on the
       pinless sides, where a neighbouring half or the core edge stands.
       The 6 um channel rows are kept, each with a tap cell at both ends,
       so no cell stands more than 6 um from a tap. The 14 um rule and the
       floorplan check change for the slice channels only, with that
       reason.
     - Floorplan notes, Release 5.0 (channels, rows, taps and fill); the
       floorplan check's ``row_width``; the slice report (92 groups);
       run r34.
   * - G2
     - Release 4.0's macro grid puts M5 pairs at a 5.4 um pitch from a
       2.8 um offset, placed for a 16.72 um bank, so an 8.36 um half gets
       one pair. The M7 straps at 10.8 um need a macro at least 11.34 um
       wide to cross one of each net, so some halves may reach no strap
       of one net.
     - major
     - Each half gets a macro grid of its own with two M5 pairs and M6
       straps that reach M7 straps of both nets. The floorplan check
       confirms that all sixteen halves connect on both nets, and an IR
       run on the floorplan sizes the grid before the trial. With release
       4.0's grid six halves were cut off. The M6 straps of a macro grid
       stop at its outer M5 straps and do not reach beyond the half, so
       each half got M7 pairs of its own tied to the M8 mesh. The
       floorplan IR is then 0.85% on VDD and 0.82% on VSS.
     - The floorplan check's ``sram_supply_VDD`` and ``sram_supply_VSS``;
       run r34 (IR table in the floorplan notes, Release 5.0); the ``ir``
       check of ``fxe_m32`` (run r35).
   * - G3
     - The plan set the low half mirrored and the high half as drawn in
       every corner. That is release 4.0's rule in the north only. In the
       south release 4.0 uses R180 and MX, so that the read pins face the
       band, and as planned lanes 2 and 3 would have their read pins at the
       south core edge.
     - minor
     - Each half keeps release 4.0's rule: MY west of its channel and R0
       east of it in the north, R180 and MX in the south.
     - The floorplan check's ``macro_site`` on all 16 halves, orientation
       compared.

Checked and found sound in the same round: the macro's figures
(8.36 x 42.0 um, 343.985 um2, 75 signal pins on its west edge at a
0.528 um pitch, obstructions on M1 to M4, Liberty tables as the 256 x
64's); the corner width (53.44 um), the gaps (30.26 um) and the band
(50.1 um); utilization of about 57.1% at 4,800 um2 of cells; the SRAM load
of 93.1 mW against release 4.0's 46.6 mW; the split bank returning the
same words; and the draft limits, which differ from those of ``fxe_l4``
only in ``cells``, the SRAM name and the two goals. The kit's Verilog model
of the half macro ORs a write into the old word and gives X while the chip
enable is low, so the testbench uses a model of our own.

Not checked in that round: the wire on the stage that joins the two banks
between the channel mouths, the slew of a bank clock buffer with two macro
clock pins, bit order in the slice report for read groups split over two
sides, scan and reset cases, and the testbench beyond its macro model.
The slice report now holds every split group in bit order (92 groups), the
scan shift passes on all nine chains of the release 5.0 layout, and the
function checks of ``fxe_m32`` run release 4.0's twelve runs, the reset
runs among them, on the release 5.0 sources (verification notes, Release
5.0). The sign-off of ``fxe_m32`` (run r35) meets setup at SS with
27.3 ps, on a path from lane 0's bank 0 read register to its I2 stage, and
hold at FF with 7.0 ps. Its electrical check finds no pin over the slew
limit at any corner, which is the only check of the bank clock pins' slew.

Four points came up in the work that the review did not name:

- A half is 154.8 sites wide, so of two halves back to back only one can
  start on the site grid. The floorplan check holds the halves to their
  computed sites without the grid test for this part.
- The power grid removes a half's straps that lie within 2 um of an
  abutting half, so the M5 pairs stand 2.2 to 6.2 um from the half's edge.
- The tree builder gives each half's clock pin a leaf buffer of its own,
  so the clock stage merges the two leaves of a bank into one (clocking
  notes, Release 5.0).
- A bank clock lead can climb onto the clock port's own net, ahead of the
  root buffer, and the hand-off models then stood 7 to 12 ps off flat
  timing. The lead now stops below the root buffer (run r35).

Releases 2.1 to 5.1
-------------------

Releases 2.1, 3.1, 4.1 and 5.1 mend two faults that were found in releases
2.0 to 5.0 after their release, one in the dispatcher and one in the
constraints. Neither changes the architecture, so no review round was held.
The faults are kept here with their failing cases.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - A start of frame is accepted in mid-frame while ``result_tready``
       holds a beat of the old frame, and an update is copied into the
       pending set during the stall. The new frame starts only once the
       beat has gone, so it runs with the update, and the reader is
       stalled for the whole stall.
     - major
     - The frame starts when the lane flush ends, at the fourth core edge
       after the start-of-frame beat. The credits stay at zero until the
       held beat and its credit pulse have passed.
     - testbench run 7b (``held_restart_update``), which fails on releases
       2.0 to 5.0
   * - H2
     - Both modes hold ``scan_en`` by case analysis and the layout cuts the
       paths from the port, so no path from the port to the SE pins and
       the test enables is timed, and the views carry no arc for it.
     - major
     - Neither mode holds ``scan_en``. It is timed at its port budget in
       both, and into chain 8 it is bounded to one ring period.
     - sign-off timing of ``fxe_lp``, ``fxe_hs``, ``fxe_l4`` and
       ``fxe_m32``, and the model check of the views
