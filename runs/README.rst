Runs
====

One row per run of the flow that decided something. Slack is at the SS
corner in the functional mode, in ps. Placement figures are taken with ideal
clocks and estimated parasitics, so they say nothing of hold. Clock tree
figures are the flow's, on placement estimates. Routed figures are those of
the sign-off timing run, with hold at FF. Areas are the standard-cell area
without taps, fill and macros. Hold buffers are the cells that hold repair
added, counted in the routed netlist, or at the stage reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - lanes
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area um2
     - hold buffers
     - record
   * - r01
     - 395244a
     - 4
     - synthesis
     - -70
     - -2,806
     - not timed
     - n/a
     - n/a
     - 25,381
     - 3,827
     - n/a
     - `r01_lane_count`_
   * - r01
     - 395244a
     - 5
     - synthesis
     - -99
     - -4,829
     - not timed
     - n/a
     - n/a
     - 32,071
     - 4,858
     - n/a
     - `r01_lane_count`_
   * - r02
     - 3a97025
     - 4
     - detailed placement
     - -20
     - -208
     - not timed
     - not run
     - not run
     - 27,754
     - 4,649
     - n/a
     - `r01_lane_count`_

   * - r03
     - aec5e7e+
     - 5
     - detailed placement
     - -6
     - -6
     - not timed
     - not run
     - not run
     - 34,401
     - 5,816
     - n/a
     - `r03_five_lane_placement`_

   * - r04
     - 24178c4+
     - 5
     - clock tree
     - 0
     - 0
     - 0 (estimate)
     - not run
     - not run
     - 40,490
     - 6,389
     - 5,045
     - `r04_clock_tree`_
   * - r05
     - 24178c4+
     - 5
     - routed, sign-off timing
     - -294
     - -47,560
     - -7
     - 0
     - 0
     - not kept
     - not kept
     - not counted
     - `r05_first_routed_signoff`_
   * - r06
     - 24178c4+
     - 5
     - routed, sign-off timing
     - +45
     - 0
     - +2
     - 0
     - 0
     - 44,804
     - 6,732
     - 9,037
     - `r06_port_buffers_and_routed_hold`_
   * - r07
     - 0943bca+
     - 5
     - routed, flow timing
     - +31 (flow)
     - 0
     - +8 (flow)
     - not read
     - 0
     - 40,733
     - 6,437
     - 4,969
     - `r07_hold_buffers`_
   * - r08
     - ce40896
     - 5
     - routed, whole sign-off
     - +42
     - 0
     - +6
     - 0
     - 0
     - 41,590
     - 6,481
     - not counted
     - `r08_signoff`_
   * - r09
     - a472204
     - 5
     - routed, ECO stage, whole sign-off
     - +42
     - 0
     - +6
     - 0
     - 0
     - 41,561
     - 6,479
     - not counted
     - `r09_eco_stage`_
   * - r10
     - 1f9f238
     - 5
     - routed, sign-off slack and power only
     - +38
     - 0
     - +8
     - 0
     - 0
     - 40,738
     - 6,428
     - 4,595
     - `r10_reference_without_x`_
   * - r11
     - 81d3254
     - 5
     - routed, sign-off slack and power only
     - +46
     - 0
     - +7
     - 0
     - 0
     - 43,048
     - 6,584
     - 6,891
     - `r11_legalizer_moves`_
   * - r12
     - 876778c
     - 5
     - routed, whole sign-off
     - +29
     - 0
     - +7
     - 0
     - 0
     - 38,914
     - 6,263
     - 2,965
     - `r12_bank_clock_lead`_
   * - r13
     - f53ec13
     - 5
     - routed, whole sign-off from a clean checkout
     - +29
     - 0
     - +7
     - 0
     - 0
     - 38,914
     - 6,263
     - 2,965
     - `r13_closure`_
   * - r14
     - c1d3855
     - 5
     - hand-off views, models against flat timing
     - +29
     - 0
     - +7
     - 0
     - 0
     - 38,914
     - 6,263
     - 2,965
     - `r14_model_check`_
   * - r15
     - 85b797d
     - 5
     - release 1.0, whole sign-off with the release bars and views
     - +29
     - 0
     - +7
     - 0
     - 0
     - 38,914
     - 6,263
     - 2,965
     - `r15_release_1_0`_

   * - r16
     - 44c26eb
     - 5
     - ECO of release 1.1, trial sign-off without the function group
     - +29
     - 0
     - +7
     - 0
     - 0
     - 39,128
     - 6,286
     - 2,992
     - `r16_edge_flag_eco`_
   * - r17
     - 2fc2a15
     - 5
     - both levels, whole sign-off and project checks, ECO figures recorded
     - +29
     - 0
     - +7
     - 0
     - 0
     - 39,128
     - 6,286
     - 2,992
     - `r17_edge_flag_signoff`_

   * - r18
     - bbabbfb
     - 5
     - release 1.1, both levels from a clean checkout, ECO with the release bars, views
     - +29
     - 0
     - +7
     - 0
     - 0
     - 39,128
     - 6,286
     - 2,992
     - `r18_release_1_1`_

   * - r19
     - 306d9fb
     - 5
     - ECO of release 1.2 in metal only, trial sign-off without the function group
     - +29
     - 0
     - +7
     - 0
     - 0
     - 39,128
     - 6,286
     - 2,992
     - `r19_phase_reset_eco`_

   * - r20
     - 16241c5
     - 5
     - three levels, whole sign-off and project checks, release 1.2 figures recorded
     - +29
     - 0
     - +7
     - 0
     - 0
     - 39,128
     - 6,286
     - 2,992
     - `r20_phase_reset_signoff`_

   * - r21
     - 6a9fc9e
     - 5
     - release 1.2, three levels from a clean checkout, the ECO with the release bars, views
     - +29
     - 0
     - +7
     - 0
     - 0
     - 39,128
     - 6,286
     - 2,992
     - `r21_release_1_2`_

   * - r22
     - 26f41a3
     - 5
     - release 1.2 routed equivalence with the stages as hints, three levels from a clean checkout
     - +29
     - 0
     - +7
     - 0
     - 0
     - 39,128
     - 6,286
     - 2,992
     - `r22_equivalence_hints`_
   * - r23
     - 1dbd0aa
     - 5
     - release 1.2 layout analysed, power, hold buffers and area by class, no flow run
     - +29
     - 0
     - +7
     - 0
     - 0
     - 39,128
     - 6,286
     - 2,992
     - `r23_power_analysis`_

   * - r24
     - 1dbd0aa+
     - 5
     - release 2.0 trial placements and clock trees, one routed trial
     - +34 (flow)
     - 0
     - +9 (flow)
     - not read
     - 0
     - 35,772
     - 5,984
     - 2,770
     - `r24_lp_trial`_

   * - r25
     - d8d24c2
     - 5
     - release 2.0 closed and recovered, sign-off groups of the layout with --only
     - +27
     - 0
     - +6
     - 0
     - 0
     - 35,656
     - 5,965
     - 2,542
     - `r25_lp_closure`_

   * - r26
     - d8d24c2
     - 5
     - release 2.0, whole sign-off of fxe_lp (SIGNOFF PASS), project checks, views and model check
     - +27
     - 0
     - +6
     - 0
     - 0
     - 35,656
     - 5,965
     - 2,542
     - `r26_lp_signoff`_

   * - r27
     - 0e88964
     - 5
     - release 2.0, four levels from a clean checkout, fxe_lp with the release bars, views, CI
     - +27
     - 0
     - +6
     - 0
     - 0
     - 35,656
     - 5,965
     - 2,542
     - `r27_release_2_0`_
   * - r28
     - 4ff95b7
     - 5
     - four routed trials at 0.833 ns
     - +20.0 (flow, trial3)
     - 0
     - +6.9 (flow)
     - 0
     - 0
     - 37,332
     - 6,234
     - 3,564
     - `r28_hs_trial`_
   * - r29
     - 9cd6776
     - 5
     - whole sign-off of fxe_hs at 0.833 ns
     - +28.1
     - 0
     - +6.7
     - 0
     - 0
     - 37,332
     - 6,238
     - 3,564
     - `r29_hs_signoff`_
   * - r30
     - 4a06bc3
     - 5
     - release 3.0, five levels from a clean checkout, fxe_hs with the release bars, views, CI
     - +28
     - 0
     - +6
     - 0
     - 0
     - 37,332
     - 6,238
     - 3,564
     - `r30_release_3_0`_
   * - r31
     - 785ed65
     - 4
     - trial tree, first routed layout and its sign-off, the outline
     - +29.8
     - 0
     - +7.3
     - 0
     - 0
     - 27,514
     - 4,719
     - 2,735
     - `r31_l4_trial_and_outline`_
   * - r32
     - 4086920
     - 4
     - whole sign-off of fxe_l4
     - +31.5
     - 0
     - +7.6
     - 0
     - 0
     - 27,507
     - 4,727
     - 2,654
     - `r32_l4_signoff`_
   * - r33
     - 3ec5ef2
     - 4
     - release 4.0, six levels from a clean checkout, fxe_l4 with the release bars, views, CI
     - +31.5
     - 0
     - +7.6
     - 0
     - 0
     - 27,507
     - 4,727
     - 2,654
     - `r33_release_4_0`_
   * - r34
     - 8076c81
     - 4
     - release 5.0 grid and IR on the floorplan, trial tree, clock stage trials
     - +28.8
     - 0
     - +5.8
     - 0
     - 0
     - 27,979
     - 4,732
     - 3,109
     - `r34_m32_trial_and_clock`_
   * - r35
     - 2de80de
     - 4
     - whole sign-off of fxe_m32, twice, and the views' model check
     - +27.3
     - 0
     - +7.0
     - 0
     - 0
     - 27,653
     - 4,697
     - 2,777
     - `r35_m32_signoff`_
   * - r36
     - 2de80de
     - 4
     - release 5.0, seven levels from a clean checkout, fxe_m32 with the release bars, views, CI
     - +27.3
     - 0
     - +7.0
     - 0
     - 0
     - 27,653
     - 4,697
     - 2,777
     - `r36_release_5_0`_
   * - r37
     - ae2115d
     - 4, 5
     - releases 2.1 to 5.1: restart fix and test, six scan_en trials to recovery (fxe_hs -62.6 to +0.4)
     - +0.4
     - 0
     - +7.4
     - 0
     - 0
     - 36,318
     - 6,230
     - 2,485
     - `r37_restart_and_scan_en`_
   * - r38
     - 3401b03
     - 4, 5
     - whole sign-off of fxe_lp, fxe_hs, fxe_l4 and fxe_m32 (fxe_hs shown), project checks, views
     - +7.1
     - 0
     - +6.9
     - 0
     - 0
     - 36,318
     - 6,234
     - 2,485
     - `r38_signoff_2_1_to_5_1`_

.. _r01_lane_count: r01_lane_count.rst
.. _r03_five_lane_placement: r03_five_lane_placement.rst
.. _r04_clock_tree: r04_clock_tree.rst
.. _r05_first_routed_signoff: r05_first_routed_signoff.rst
.. _r06_port_buffers_and_routed_hold: r06_port_buffers_and_routed_hold.rst
.. _r07_hold_buffers: r07_hold_buffers.rst
.. _r08_signoff: r08_signoff.rst
.. _r09_eco_stage: r09_eco_stage.rst
.. _r10_reference_without_x: r10_reference_without_x.rst
.. _r11_legalizer_moves: r11_legalizer_moves.rst
.. _r12_bank_clock_lead: r12_bank_clock_lead.rst
.. _r13_closure: r13_closure.rst
.. _r14_model_check: r14_model_check.rst
.. _r15_release_1_0: r15_release_1_0.rst
.. _r16_edge_flag_eco: r16_edge_flag_eco.rst
.. _r17_edge_flag_signoff: r17_edge_flag_signoff.rst
.. _r18_release_1_1: r18_release_1_1.rst
.. _r19_phase_reset_eco: r19_phase_reset_eco.rst
.. _r20_phase_reset_signoff: r20_phase_reset_signoff.rst
.. _r21_release_1_2: r21_release_1_2.rst
.. _r22_equivalence_hints: r22_equivalence_hints.rst
.. _r23_power_analysis: r23_power_analysis.rst
.. _r24_lp_trial: r24_lp_trial.rst
.. _r25_lp_closure: r25_lp_closure.rst
.. _r26_lp_signoff: r26_lp_signoff.rst
.. _r27_release_2_0: r27_release_2_0.rst
.. _r28_hs_trial: r28_hs_trial.rst
.. _r29_hs_signoff: r29_hs_signoff.rst
.. _r30_release_3_0: r30_release_3_0.rst
.. _r31_l4_trial_and_outline: r31_l4_trial_and_outline.rst
.. _r32_l4_signoff: r32_l4_signoff.rst
.. _r33_release_4_0: r33_release_4_0.rst
.. _r34_m32_trial_and_clock: r34_m32_trial_and_clock.rst
.. _r35_m32_signoff: r35_m32_signoff.rst
.. _r36_release_5_0: r36_release_5_0.rst
.. _r37_restart_and_scan_en: r37_restart_and_scan_en.rst
.. _r38_signoff_2_1_to_5_1: r38_signoff_2_1_to_5_1.rst
