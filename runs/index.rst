Runs
====

Each row is one run that decided something. Slack is at the SS corner in
functional mode, in ps. Placed figures use estimated wire parasitics and ideal
clocks, and the partition's views come from its placed database, so they are
estimates until the clock tree and routing exist. The record of each run
gives its cause, fix and figures.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - lanebank
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,804
     - `r01 first synthesis <r01_first_synthesis.rst>`_
   * - r02
     - lanebank
     - synthesis, MERGE_DEPTH 16 and 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - `r02 merge-table depth <r02_merge_depth.rst>`_
   * - r03
     - deseg
     - global placement, crossbar fenced
     - -136
     - see record
     - n/a
     - about 73,000
     - n/a
     - see record
     - `r03 crossbar region <r03_crossbar_region.rst>`_
   * - r04
     - lanebank
     - global placement
     - +15.8
     - 0
     - +5.5
     - n/a
     - n/a
     - see record
     - `r04 placed levels <r04_placed_levels.rst>`_
   * - r04
     - deseg
     - global placement
     - +11.3
     - 0
     - -20.3
     - 0 (trial route)
     - n/a
     - see record
     - `r04 placed levels <r04_placed_levels.rst>`_
   * - r05
     - lanebank
     - clock tree trials
     - -31.7 to +5.2
     - see record
     - -42.3 to +0.3
     - n/a
     - n/a
     - see record
     - `r05 decoder window <r05_partition_decoder_window.rst>`_
   * - r06
     - lanebank
     - routed, GDS, whole sign-off
     - +0.8
     - 0
     - +4.0 (FF)
     - 0
     - 2 router markers
     - 5,599 (cells and SRAM)
     - `r06 partition sign-off <r06_partition_signoff.rst>`_
   * - r07
     - deseg
     - bench mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r07 mutants <r07_mutants.rst>`_
   * - r08
     - lanebank
     - routed, GDS, whole sign-off, recorded
     - +6.0
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 5,571 (cells and SRAM)
     - `r08 partition sign-off, recorded <r08_partition_signoff_recorded.rst>`_
   * - r09
     - deseg
     - global placement on routed partition views
     - -15.1
     - -324.8
     - -19.7
     - n/a
     - n/a
     - see record
     - `r09 top on routed partition views <r09_top_placed_on_routed_partition.rst>`_
   * - r10
     - deseg
     - clock tree, routed
     - -31.1
     - -2,159
     - -8.4 (FF)
     - 0
     - 0 router markers
     - see record
     - `r10 top clock tree and first route <r10_top_clock_tree_and_first_route.rst>`_
   * - r11
     - lanebank
     - routed, GDS, whole sign-off
     - +45.9
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 5,557 (cells and SRAM)
     - `r11 decoder hold budget <r11_decoder_hold_budget.rst>`_
   * - r11
     - deseg
     - routed, GDS
     - +15.6
     - 0
     - +14.4 (FF)
     - 0
     - 0 router markers
     - 88,682 (with partitions)
     - `r11 decoder hold budget <r11_decoder_hold_budget.rst>`_
   * - r12
     - lanebank
     - whole sign-off, SIGNOFF PASS
     - +45.9
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 5,557 (cells and SRAM)
     - `r12 first whole sign-off <r12_first_whole_signoff.rst>`_
   * - r12
     - deseg
     - whole sign-off, SIGNOFF PASS
     - +4.6
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 9,344 (top cells)
     - `r12 first whole sign-off <r12_first_whole_signoff.rst>`_
   * - r13
     - lanebank, deseg
     - routed base timed on the kit update's extraction rules
     - +43.8, -2.4
     - 0, -2.4
     - +9.5, +14.2 (FF)
     - n/a
     - n/a
     - n/a
     - `r13 cost of the kit update <r13_kit_cost.rst>`_
   * - r14
     - deseg
     - trial of the top's hold repair from r12's placement, flow timing
     - +40.2
     - 0
     - +14.5 (FF)
     - 0
     - n/a
     - n/a
     - `r14 RTL changes after freeze <r14_rtl_after_freeze.rst>`_
   * - r15
     - lanebank
     - sign-off groups logic, timing, layout, decks; all passed
     - +41.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 2,799 (cells)
     - `r15 base re-closure <r15_base_reclosure.rst>`_
   * - r15
     - deseg
     - sign-off groups logic, timing, layout
     - +49.1
     - 0
     - +6.1 (FF)
     - 0
     - not run
     - 9,718 (top cells)
     - `r15 base re-closure <r15_base_reclosure.rst>`_
   * - r16
     - deseg
     - sign-off groups logic, timing, layout; all passed
     - +49.0
     - 0
     - +13.0 (FF)
     - 0
     - not run
     - 9,736 (top cells)
     - `r16 top outputs and partition pins <r16_top_outputs_and_partition_pins.rst>`_
   * - r17
     - lanebank-eco
     - kit-update ECO, whole sign-off, SIGNOFF PASS
     - +38.5
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 2,799 (cells)
     - `r17 kit-update ECO <r17_kit_update_eco.rst>`_
   * - r17
     - deseg-eco
     - kit-update ECO, sign-off groups logic, timing, layout
     - +24.2
     - 0
     - +14.5 (FF)
     - 0
     - not run
     - 9,736 (top cells)
     - `r17 kit-update ECO <r17_kit_update_eco.rst>`_
   * - r18
     - lanebank
     - clean ``make signoff``, release bars, SIGNOFF PASS
     - +41.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 2,799 (cells)
     - `r18 release sign-off <r18_release_signoff.rst>`_
   * - r18
     - deseg
     - clean ``make signoff``, release bars, SIGNOFF PASS
     - +49.0
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 9,736 (top cells)
     - `r18 release sign-off <r18_release_signoff.rst>`_
   * - r18
     - lanebank-eco
     - clean ``make signoff``, release bars, SIGNOFF PASS
     - +38.5
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 2,799 (cells)
     - `r18 release sign-off <r18_release_signoff.rst>`_
   * - r18
     - deseg-eco
     - clean ``make signoff``, release bars, SIGNOFF PASS
     - +24.2
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 9,736 (top cells)
     - `r18 release sign-off <r18_release_signoff.rst>`_
   * - r19
     - lanebank, deseg
     - power breakdown of run r18's sign-off, no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r19 power baseline <r19_power_baseline.rst>`_
   * - r20
     - lanebank
     - gated SRAM clocks and bank queue, whole sign-off (record moved)
     - +42.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,754 (cells)
     - `r20 partition with gated clocks <r20_partition_gated_clocks.rst>`_
   * - r21
     - deseg
     - gated register groups, routed, flat timing
     - +64.5 (flow)
     - 0
     - +13.9 (FF, flow)
     - 0
     - 0 router markers
     - see record
     - `r21 top with gated registers <r21_top_gated_registers.rst>`_
   * - r22
     - deseg
     - whole sign-off, recorded; levels failed on r20's report
     - +59.1
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 9,485 (top cells)
     - `r22 ECO and records <r22_records_and_eco.rst>`_
   * - r22
     - lanebank-eco, deseg-eco
     - ECO on the new base, recorded figures
     - +37.1, +24.2
     - 0
     - +9.4, +13.8 (FF)
     - 0
     - n/a
     - 2,754, 9,488
     - `r22 ECO and records <r22_records_and_eco.rst>`_
   * - r23
     - lanebank
     - clean ``make signoff``, release bars, SIGNOFF PASS
     - +42.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,754 (cells)
     - `r23 release 1.1 sign-off <r23_release_1_1_signoff.rst>`_
   * - r23
     - deseg
     - clean ``make signoff``, release bars, SIGNOFF PASS
     - +59.1
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 9,485 (top cells)
     - `r23 release 1.1 sign-off <r23_release_1_1_signoff.rst>`_
   * - r23
     - lanebank-eco
     - clean ``make signoff``, release bars, SIGNOFF PASS
     - +37.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,754 (cells)
     - `r23 release 1.1 sign-off <r23_release_1_1_signoff.rst>`_
   * - r23
     - deseg-eco
     - clean ``make signoff``, release bars, SIGNOFF PASS
     - +24.2
     - 0
     - +13.8 (FF)
     - 0
     - 0
     - 9,488 (top cells)
     - `r23 release 1.1 sign-off <r23_release_1_1_signoff.rst>`_
   * - r24
     - lanebank
     - routed, sign-off timing
     - +40.0
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 2,726 (cells)
     - `r24 spares and decoder layers <r24_spares_and_decoder_layers.rst>`_
   * - r24
     - deseg
     - routed, sign-off timing; flat +27.4
     - +43.6
     - 0
     - +15.8 (FF)
     - 0
     - 0
     - 9,976 (top cells)
     - `r24 spares and decoder layers <r24_spares_and_decoder_layers.rst>`_
   * - r25
     - lanebank-eco
     - kit-update ECO, partial sign-off with records
     - +38.9
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,726 (cells)
     - `r25 kit update and metal ECO <r25_kit_update_and_metal_eco.rst>`_
   * - r25
     - deseg-eco
     - kit-update ECO, partial sign-off with records; flat +16.3
     - +33.1
     - 0
     - +15.9 (FF)
     - 0
     - 0
     - 9,979 (top cells)
     - `r25 kit update and metal ECO <r25_kit_update_and_metal_eco.rst>`_
   * - r25
     - deseg-metal-eco
     - metal-only ECO, whole sign-off, FAIL on levels alone
     - +33.1
     - 0
     - +15.9 (FF)
     - 0
     - 0
     - 9,979 (top cells)
     - `r25 kit update and metal ECO <r25_kit_update_and_metal_eco.rst>`_
   * - r26
     - lanebank, deseg, lanebank-eco
     - clean ``make signoff``, release bars, SIGNOFF PASS
     - +40.0, +43.6, +38.9
     - 0
     - +8.9, +15.8, +9.4 (FF)
     - 0
     - 0
     - 2,726 and 9,976 (cells)
     - `r26 release 1.2 sign-off <r26_release_1_2_signoff.rst>`_
   * - r27
     - all five
     - release 1.2's layouts timed in func1100 before any change
     - -30.8, -39.4 (partition, top); flat -39.2, -61.3 (ECO'd)
     - n/a
     - unchanged
     - 0
     - not run
     - 2,726 and 9,976 (cells)
     - `r27 speed grade cost <r27_speed_grade_cost.rst>`_
   * - r28
     - all five
     - first base at 909 ps, ECOs, timing; flat func1100 +16.6, +11.8, +11.8
     - +9.8, +18.1 in func1100
     - 0
     - +7.2, +9.3 (FF)
     - 0
     - 0 (top, stopped run)
     - n/a
     - `r28 first base at 909 ps <r28_first_base_at_909.rst>`_
   * - r29
     - all five
     - clean ``make signoff`` of the candidate; flat func1100 +7.9 base,
       -2.2 ECO'd
     - +23.5, +16.3, +22.2, +6.9 in func1100
     - 0
     - +7.2, +14.7, +7.9, +14.7 (FF)
     - 0
     - 0
     - 2,768 and 10,127 (cells)
     - `r29 release 1.3 candidate <r29_release_1_3_candidate.rst>`_
   * - r30
     - all five
     - ``make signoff`` of the candidate at 751 and 786 ps, in two parts;
       flat func1100 +16.6 base, +11.8 ECO'd and metal-ECO'd
     - +9.8, +18.1, +5.8, +18.3, +17.8 in func1100
     - 0
     - +7.2, +9.3, +8.3, +12.8, +12.8 (FF)
     - 0
     - 0
     - 2,759 and 10,372 (cells)
     - `r30 release 1.3 candidate at 751 and 786 ps <r30_release_1_3_candidate_751.rst>`_
   * - r31
     - all five
     - new layouts for the lane-enable fix and the timed ``scan_en``;
       sign-off with ``--record``; flat func1100 +6.3 base, +1.5 ECO'd
     - +12.8, -8.2, +8.8, -16.6, -17.3 in func1100
     - -53.3 (``deseg``, func1100)
     - +9.8, +12.2, +10.2, +13.4, +13.4 (FF)
     - 0
     - 0
     - 2,738 and 10,335 (cells)
     - `r31 lane enable per beat and scan_en timed <r31_lane_enable_and_scan_en.rst>`_
   * - r32
     - all five
     - partitions' clock pins by their decoder inputs' hold, ``dec_ready``
       a tree level early; sign-off with ``--record``; flat func1100 +6.3
       base, +4.3 ECO'd
     - +34.4, +25.1, +30.6, +23.7, +23.1 in func1100
     - 0
     - +10.4, +15.0, +10.5, +14.9, +14.9 (FF)
     - 0
     - 0
     - 2,735 and 10,508 (cells)
     - `r32 partitions clocked by their decoder inputs' hold <r32_partition_clock_by_decoder_hold.rst>`_
   * - r33
     - all five
     - ``make signoff`` in a clean clone of b69cd31 (exit 2, the
       flat-timing self-test alone failed), again after its fix at 8a26d12
     - +34.4, +25.1, +30.6, +23.7, +23.1 in func1100, as r32
     - 0
     - +10.4, +15.0, +10.5, +14.9, +14.9 (FF), as r32
     - 0
     - 0
     - 2,735 and 10,508 (cells)
     - `r33 make signoff from a clean clone <r33_make_signoff_from_clean_clone.rst>`_
