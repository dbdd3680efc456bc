Runs
====

One row per run that decided something; each has a record beside this
file. Slack is worst setup slack at the slow corner (5% derate, 0.26 ns
uncertainty) in ns, TNS in ns, hold at the fast corner; overflow is from
global routing; area is standard-cell area in um2. Sign-off runs up to
``squelch-p2`` time the standard cells with the flow scripts' copy of the
kit's Liberty (revision 0.1.3), later ones and every flat run with the
kit's own files (0.1.4).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - partition, C = 8
     - synthesis
     - -1.48 (ideal)
     - -416
     - not run
     - not run
     - not run
     - 483,428
     - 01_first_synthesis
   * - synth-1
     - top, C = 8
     - synthesis
     - -1.24 (ideal)
     - not run
     - not run
     - not run
     - not run
     - 544,094
     - 01_first_synthesis
   * - place-p1
     - partition, C = 8
     - global placement
     - -0.580
     - -11.2
     - -0.21 (ideal clocks)
     - 0
     - not run
     - 548,497 (scan)
     - 02_first_placement
   * - place-t1
     - top, C = 8
     - global placement
     - -0.913
     - -239.5
     - -0.20 (ideal clocks)
     - 0
     - not run
     - 638,326 (scan)
     - 02_first_placement
   * - synth-2
     - partition, C = 6
     - global placement
     - -0.081
     - -0.09
     - not run
     - not run
     - not run
     - 405,637
     - 03_carriers_six
   * - place-p2
     - partition, C = 6
     - global placement
     - +0.231
     - 0
     - -0.044 (ideal clocks)
     - 0
     - not run
     - 459,867 (scan)
     - 04_second_placement
   * - place-t2
     - top, C = 6
     - global placement
     - +0.418
     - 0
     - -0.192 (ideal clocks)
     - 0
     - not run
     - 567,180 (scan)
     - 04_second_placement
   * - route-p1
     - partition, C = 6
     - GDS, whole sign-off
     - +0.762
     - 0
     - +0.069
     - 0
     - 0
     - 502,155
     - 05_first_routed
   * - route-t1
     - top, C = 6
     - GDS, timing and layout sign-off
     - +0.835
     - 0
     - +0.063
     - 14 edges, routed clean
     - 0 (router)
     - 659,410
     - 05_first_routed
   * - route-p2
     - partition, C = 6
     - GDS, whole sign-off PASS
     - +0.762
     - 0
     - +0.069
     - 0
     - 0
     - 502,155
     - 06_signoff_both_levels
   * - eco-t1
     - top, C = 6
     - GDS, whole sign-off FAIL (rtl, drc)
     - +0.835
     - 0
     - +0.063
     - 14 edges, routed clean
     - 62 (NW.b1)
     - 660,220
     - 06_signoff_both_levels
   * - route-t2
     - top, C = 6
     - GDS, whole sign-off PASS
     - +0.407
     - 0
     - +0.050
     - 23 edges, routed clean
     - 0
     - 665,988
     - 06_signoff_both_levels
   * - record-p3
     - partition, C = 6
     - whole sign-off PASS, outline goal
     - +0.762
     - 0
     - +0.069
     - 0
     - 0
     - 502,155
     - 07_closure_outline_goals
   * - record-t3
     - top, C = 6
     - whole sign-off PASS, outline goal
     - +0.407
     - 0
     - +0.050
     - 23 edges, routed clean
     - 0
     - 665,988
     - 07_closure_outline_goals
   * - clean-2
     - both, clean checkout
     - both PASS with the lock, own checks pass
     - +0.762, +0.480
     - 0
     - +0.069, +0.082
     - 0
     - 0
     - 502,155, 667,080
     - 07_closure_outline_goals
   * - route-t3
     - top, C = 6
     - trial, not adopted; sign-off in parts
     - +0.810
     - 0
     - +0.064
     - 11 edges, routed clean
     - 0
     - 656,987
     - 08_top_clock_tree
   * - squelch-p1
     - partition with the squelch ECO
     - whole sign-off PASS, and with ``--release``
     - +0.683
     - 0
     - +0.092
     - ECO, routed clean
     - 0
     - 524,000
     - 09_squelch_eco
   * - squelch-t1
     - top re-assembled with it
     - whole sign-off PASS, and with ``--release``
     - +0.407
     - 0
     - +0.050
     - unchanged
     - 0
     - 665,988
     - 09_squelch_eco
   * - clean-3
     - all four, clean checkout
     - three PASS, the re-assembled top PASS after its fix
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - 09_squelch_eco
   * - squelch-p2
     - partition with the squelch ECO, untouched wires kept
     - whole sign-off PASS
     - +0.758
     - 0
     - +0.066
     - ECO, routed clean
     - 0
     - 524,000
     - 10_eco_wires
   * - flat-1
     - both levels flat, on ``squelch-p1`` and ``squelch-t1``
     - flat timing PASS, both modes, both corners
     - +0.270
     - 0
     - +0.025
     - not applicable
     - not applicable
     - as above
     - 09_squelch_eco
   * - record-p4
     - partition, sign-off on the kit's Liberty
     - whole sign-off PASS, recorded
     - +0.741
     - 0
     - +0.054
     - unchanged
     - 0
     - 502,155
     - 11_kit_liberty_and_top_hold
   * - record-t4
     - top, hold repaired on extracted wires only
     - whole sign-off PASS, recorded
     - +0.770
     - 0
     - +0.104
     - 10 edges over adjusted capacity, routed clean
     - 0
     - 659,005
     - 11_kit_liberty_and_top_hold
   * - squelch-p3
     - partition with the squelch ECO, ``squelch-p2`` layout on the kit's Liberty
     - whole sign-off PASS, recorded
     - +0.737
     - 0
     - +0.051
     - ECO, routed clean
     - 0
     - 523,995
     - 11_kit_liberty_and_top_hold
   * - squelch-t2
     - ``record-t4`` re-assembled with it
     - whole sign-off PASS, recorded
     - +0.770
     - 0
     - +0.104
     - unchanged
     - 0
     - 659,005
     - 11_kit_liberty_and_top_hold
   * - flat-2
     - both levels flat, on ``squelch-p3`` and ``squelch-t2``
     - flat timing PASS, both modes, both corners
     - +0.737
     - 0
     - +0.051
     - not applicable
     - not applicable
     - as above
     - 11_kit_liberty_and_top_hold
   * - clean-4
     - all four, clean checkout of release 1.1
     - all four PASS with the lock, own checks and hand-off pass
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - 11_kit_liberty_and_top_hold
   * - spare-p1
     - partition with 32 spare groups, hold repaired on extracted wires
     - whole sign-off PASS, recorded
     - +0.734
     - 0
     - +0.114
     - routed clean
     - 0
     - 510,275
     - 12_spare_cells
   * - spare-e1
     - the squelch ECO on ``spare-p1``
     - whole sign-off PASS, recorded
     - +0.404
     - 0
     - +0.115
     - ECO, routed clean
     - 0
     - 532,080
     - 12_spare_cells
   * - spare-t1
     - top with 40 spare groups, release 1.1 netlist
     - whole sign-off PASS, recorded
     - +0.956
     - 0
     - +0.103
     - routed clean
     - 0
     - 660,420
     - 12_spare_cells
   * - spare-te1
     - ``spare-t1`` re-assembled with ``spare-e1``
     - whole sign-off PASS, recorded
     - +0.956
     - 0
     - +0.103
     - unchanged
     - 0
     - 660,420
     - 12_spare_cells
   * - metal-p1
     - the release at half the threshold, metal-only on ``spare-e1``'s spares
     - whole sign-off FAIL (slack, fanout), recorded
     - -0.393
     - missed at 48 endpoints
     - +0.109
     - ECO, routed clean
     - 0
     - 532,080
     - 13_metal_eco
   * - metal-t1
     - the top re-assembled with ``metal-p1``
     - whole sign-off FAIL, recorded (slack through the partition's view;
       lvs, levels and drc as the partition is not signed off, the last
       inside its memory's own layout)
     - -0.391
     - not read
     - not read
     - unchanged
     - 4,096+ off-grid markers inside ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 660,420
     - 13_metal_eco
   * - metal-p2
     - the release with the hold term from the load pin's net, 0.67 ns of
       clock delay for the squelch on two spare buffers, the mapping model
       measured by the timer (commit ``6443db2``)
     - whole sign-off FAIL (slack, port skew 0.668 ns against 0.5),
       recorded
     - -0.065
     - -0.109 at 3 endpoints
     - +0.074
     - ECO, routed clean
     - 0
     - 532,080
     - 13_metal_eco
   * - metal-t2
     - the top re-assembled with ``metal-p2``, misses listed in
       ``signoff/pending``
     - whole sign-off OPEN, recorded (the partition view's minimum period
       -0.101 ns, levels); DRC and LVS pass with the partition's own run
       complete
     - +0.503 (the top's own paths; the partition's view gives its
       squelch outputs 0.67 ns more clock-to-output)
     - 0
     - +0.103
     - unchanged
     - 0
     - 660,420
     - 13_metal_eco
   * - flat-metal-1
     - both levels flat, on ``metal-p2`` and the re-assembled top
     - flat timing FAIL in func at the slow corner (setup), PASS elsewhere
     - -0.066
     - -0.439
     - +0.071
     - not applicable
     - not applicable
     - as ``metal-p2``
     - 13_metal_eco
   * - clean-5
     - all six, ``make signoff`` from a fresh clone of commit ``6443db2``
       beside the lock, empty build folder
     - exit 2 after 2 h 27 min: the four spare and squelch ECO
       configurations SIGNOFF PASS with their recorded figures; both
       metal-only ones SIGNOFF FAIL as ``metal-p2`` (the top on its
       minimum period through the partition's view, -0.101 ns, and
       levels); flat timing on the metal pair fails as ``flat-metal-1``;
       every other own check, fault case and the hand-off pass; layouts
       equal to the working build's
     - as above
     - as above
     - as above
     - as above
     - as above
     - as above
     - 13_metal_eco
   * - metal-p3
     - ``str_partition_metal`` again, on the layouts of ``6443db2`` rebuilt
       from the committed files, with the bench's ninth release case
       (commit ``a6ad89d``)
     - whole sign-off OPEN, recorded (slack and port skew as listed in
       ``signoff/pending``); every figure equal to ``metal-p2``'s, lines
       and branches covered as before (781 of 783, 296 of 299), the same
       two mutants surviving
     - -0.065
     - -0.109 at 3 endpoints
     - +0.074
     - ECO, routed clean
     - 0
     - 532,080
     - 13_metal_eco
   * - metal-t3
     - ``str_top_metal`` again, re-assembled with ``metal-p3``'s partition,
       with the bench's ninth release case (commit ``e8245e1``)
     - whole sign-off OPEN, recorded (the partition view's minimum period
       -0.101 ns, levels); DRC and LVS pass; every figure equal to
       ``metal-t2``'s
     - +0.503
     - 0
     - +0.103
     - unchanged
     - 0
     - 660,420
     - 13_metal_eco
   * - release-p1
     - the release change as an all-layer ECO, first complete build
       (before the review's fixes)
     - whole sign-off PASS (its figures since replaced in
       ``signoff.csv`` by ``release-p2``'s)
     - +0.205
     - 0
     - +0.115
     - ECO, routed clean
     - 0
     - 532,620 (5.3262e5 as printed)
     - 14_release_eco
   * - release-p2
     - the release ECO with the review's fixes and a timing-driven second
       placement (commit ``9b9d8b2``)
     - whole sign-off PASS, recorded; 64 cells added, none moved, removed
       or resized, 95 nets rerouted, every free spare still free
     - +0.404 (+0.717 through the new cells in the flow's timer)
     - 0
     - +0.115
     - ECO, routed clean
     - 0
     - 532,608
     - 14_release_eco
   * - release-t1
     - the frozen top re-assembled with ``release-p2``
     - whole sign-off PASS, recorded
     - +0.956
     - 0
     - +0.103
     - unchanged
     - 0
     - 660,420
     - 14_release_eco
   * - flat-release-1
     - both levels flat, on ``release-p2`` and ``release-t1``
     - flat timing PASS in both modes at both corners
     - +0.403
     - 0
     - +0.079
     - not applicable
     - not applicable
     - as ``release-p2``
     - 14_release_eco
   * - clean-6
     - all eight, ``make signoff`` from a fresh clone of commit ``0eb3b96``
       (release 1.2) beside the lock, empty build folder
     - exit 0 after 1 h 47 min: the six configurations without the
       metal-only ECO SIGNOFF PASS with their recorded figures, both
       metal-only ones SIGNOFF OPEN on ``signoff/pending`` alone; own
       checks, their failing inputs, flat timing on the release pair, the
       strict antenna deck and the hand-off pass; layouts equal to the
       working build's
     - as ``release-p2`` and ``release-t1``
     - as above
     - as above
     - as above
     - as above
     - as above
     - 14_release_eco
   * - g128-x0
     - both levels flat, on ``release-p2`` and ``release-t1`` with only the
       period cut to 7.8125 ns (a reading for the 128 MHz grade's plan)
     - flat timing at the slow corner, func
     - -0.46
     - not read
     - not read
     - not applicable
     - not applicable
     - as ``release-p2``
     - 15_g128
   * - g128-x1 to g128-x4
     - partition and top, the 128 MHz grade's first builds, each replaced
       by the next
     - whole sign-off runs, not recorded (the record's Trials)
     - +0.089 (x1), +0.249 (x2), -0.089 in the partition's slow view
       (x3), +0.380 in that view (x4)
     - not read
     - +0.114 (x1), +0.112 (x2)
     - not read
     - not read
     - not read
     - 15_g128
   * - g128-p1
     - ``str_partition_g128``, the grade's partition with the review's
       fixes (commit ``afea4c4``)
     - whole sign-off PASS, recorded
     - +0.209
     - 0
     - +0.072
     - 0
     - 0
     - 530,293
     - 15_g128
   * - g128-t1
     - ``str_top_g128``, the grade's top with ``g128-p1``'s partition
       views (commit ``afea4c4``)
     - whole sign-off PASS, recorded
     - +0.264
     - 0
     - +0.112
     - 0
     - 0
     - 663,526
     - 15_g128
   * - flat-g128-1
     - both levels flat, on ``g128-p1`` and ``g128-t1``, at 7.8125 ns
       (figures from its repeat in ``clean-7``)
     - flat timing PASS in both modes at both corners
     - +0.205
     - 0
     - +0.071
     - not applicable
     - not applicable
     - as ``g128-p1``
     - 15_g128
   * - clean-7
     - all ten, ``make signoff`` from a fresh clone of commit ``fbed981``
       (release 1.3's layouts) beside the lock, empty build folder
     - fails: ``str_top_release`` killed by the out-of-memory killer in
       its DRC, no verdict (run again alone: SIGNOFF PASS); the other four
       partitions' and four tops' verdicts as recorded (both metal-only
       ones OPEN on ``signoff/pending``), every figure equal to
       ``signoff.csv``; own checks, flat timing and the strict antenna deck
       on both pairs pass (0 markers each); release 1.2's hand-off passes; the run was stopped, before its end, in the grade's hand-off, so those views and the hand-off's failing inputs were not reached
     - as ``g128-p1``, ``g128-t1`` and the 1.x runs
     - as above
     - as above
     - as above
     - as above
     - as above
     - 15_g128
   * - repair-x1
     - both levels, the RTL with both squelch patches merged, before the
       repairs, in release 1.2's outlines
     - sign-off ``slack``, ``clocks``, ``electrical`` pass; floorplans equal
       release 1.2's
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not run
     - not recorded
     - 16_repair
   * - repair-x2
     - both levels, with the loop filter, squelch and reset repairs
     - sign-off ``structure``, ``crossings``, ``equiv``, ``rtl`` pass;
       ``gatesim`` fails on the old model's expected outputs
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - 16_repair
   * - repair-p1
     - partition, release 1.4
     - SIGNOFF PASS, recorded
     - +0.256
     - 0
     - +0.120
     - routed clean
     - 0
     - 535,841
     - 16_repair
   * - repair-t1
     - top, release 1.4, with ``repair-p1``'s views
     - SIGNOFF PASS, recorded
     - +0.711
     - 0
     - +0.114
     - routed clean
     - 0
     - 663,420
     - 16_repair
   * - flat-repair-1
     - both levels flat, on ``repair-p1`` and ``repair-t1``
     - flat timing PASS in both modes at both corners
     - +0.255
     - 0
     - +0.114
     - not applicable
     - not applicable
     - as ``repair-p1``
     - 16_repair
   * - clean-8
     - both levels, ``make signoff`` from a fresh clone of commit
       ``1d2b72a`` beside the lock, empty build folder
     - fails: ``str_partition`` SIGNOFF FAIL, the patched bench was not
       written (fixed in ``9d2accb``); stopped in the top's run
     - as ``repair-p1``
     - 0
     - as ``repair-p1``
     - routed clean
     - 0
     - as ``repair-p1``
     - 16_repair
   * - clean-9
     - both levels, ``make signoff`` from a fresh clone of commit
       ``989ccb8`` beside the lock, empty build folder
     - exit 0 after 1 h 25 min: both SIGNOFF PASS with every figure equal
       to ``signoff.csv``, layouts byte for byte as recorded, own checks,
       flat timing, strict antenna deck (0 markers) and hand-off passed
     - as ``repair-p1``, ``repair-t1``
     - 0
     - as above
     - routed clean
     - 0
     - as above
     - 16_repair
