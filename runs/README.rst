Runs
====

One row per run that decided something. Slack is the worst setup slack at
the slow corner (SS, 0.63 V, 100 C) over the three modes, with ideal clocks
and placement parasitics unless the stage says otherwise. Cells are placed
cells without tap cells. The record of each run is beside this page.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / mem (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - r01
     - c3a720c + wheel RTL
     - placement
     - -21.2 / +27.5
     - not recorded
     - not timed
     - not routed
     - not routed
     - 53,524 (LANES 4)
     - 53%
   * - r02
     - as r01, LANES 2
     - placement
     - -60.5 / -44.8
     - not recorded
     - not timed
     - not routed
     - not routed
     - 49,111
     - 53%
   * - r03
     - as r02, FAx1 barred
     - placement
     - +19.2 / +55.1
     - 0
     - not timed
     - not routed
     - not routed
     - 50,564
     - 53.3%
   * - r04
     - e6497f5 (flow) on the r03 netlist
     - GDS, whole sign-off
     - +43.5, worst of all clocks (extracted)
     - 0
     - +7.1 (FF, shift)
     - 0
     - 0 judged
     - 54,938
     - 54.5%
   * - r05
     - 5786e9f
     - GDS, whole sign-off, SIGNOFF PASS
     - +43.5, worst of all clocks (extracted)
     - 0
     - +7.1 (FF, shift)
     - 0
     - 0 judged
     - 54,938
     - 54.5%
   * - r06
     - db70429
     - GDS, the flow's timing only
     - +36.4, worst of all clocks (extracted)
     - 0
     - +8.6 (FF, shift, the flow's reading)
     - 0
     - not run
     - 54,827
     - 54.1%
   * - r07
     - 421cc01
     - GDS, whole sign-off, SIGNOFF PASS
     - +44.3, worst of all clocks (extracted)
     - 0
     - +13.9 (FF, shift)
     - 0
     - 0 judged
     - 56,670
     - 54.5%
   * - r08
     - 36427b0, clean checkout
     - GDS, make signoff, SIGNOFF PASS
     - +44.3, the r07 layout to the byte
     - 0
     - +13.9 (FF, shift)
     - 0
     - 0 judged
     - 56,670
     - 54.5%
   * - r09
     - d0b01d8
     - bench and mutants on three draws
     - the r07 layout
     - 0
     - +13.9 (FF, shift)
     - 0
     - 0 judged in 232 of 340 windows (17 draws)
     - 56,670
     - 54.5%
   * - r10
     - 8942a5d
     - release run, SIGNOFF PASS with --release
     - +44.3, the r07 layout
     - 0
     - +13.9 (FF, shift)
     - 0
     - 0 judged
     - 56,670
     - 54.5%
   * - r11
     - 555dafe
     - bench and mutants on four draws
     - the r07 layout
     - 0
     - +13.9 (FF, shift)
     - 0
     - 0 judged in 232 of 340 windows (17 draws)
     - 56,670
     - 54.5%
   * - r12
     - de514b0 to 5b477c5
     - ECO stage trials on the r07 layout, to GDS
     - +39.3 (flow timing, trial 4)
     - 0
     - +10.7 (FF, shift, flow timing)
     - 0
     - not run
     - 58,037
     - 55.4%
   * - r13
     - 5b477c5 (layout), 6dfe129
     - whole sign-off of 1.1, then the record run
     - +44.3 (extracted)
     - 0
     - +18.8 (FF)
     - 0
     - 0 judged
     - 58,037
     - 55.4%
   * - r14
     - 32f7387, the r13 layout
     - drc on 24 more draws of the 1.1 layout
     - the r13 layout
     - 0
     - +18.8 (FF)
     - 0
     - 0 judged in 245 of 340 windows (25 draws); 101 of the 112 windows the ECO touched
     - 58,037
     - 55.4%
   * - r15
     - 571dc93
     - make signoff from a clean checkout, 1.0 and 1.1, both SIGNOFF PASS
     - +44.3 (both layouts)
     - 0
     - +13.9 (1.0) / +18.8 (1.1), FF
     - 0
     - 0 judged
     - 56,670 / 58,037
     - 54.5% / 55.4%
   * - r16
     - 32f7387
     - release run of 1.1, SIGNOFF PASS with --release
     - +44.3, the r13 layout
     - 0
     - +18.8 (FF)
     - 0
     - 0 judged
     - 58,037
     - 55.4%
   * - r17
     - 60d4f03, the r13 layout
     - release 1.1 timed with the 1 GHz constraints, by path class
     - −71.7 / +62.1 (extracted)
     - −5,922 (func)
     - +10.0 (FF, shift, router's timer)
     - the r13 layout
     - the r13 layout
     - 58,037
     - 55.4%
   * - r18
     - 2ed7233
     - the 1 GHz grade from synthesis to GDS, the router's timing
     - −70.7 placed; +27.3 / +37.2 routed (extracted)
     - 0 routed
     - +16.5 (FF, shift)
     - 0
     - not run
     - 51,336 placed / 58,737 routed
     - 53% / 55.7%
   * - r19
     - ddc1ece, the r18 layout
     - whole sign-off of the grade, then the record run, SIGNOFF PASS
     - +36.8 (extracted)
     - 0
     - +18.0 (FF)
     - 0
     - 0 judged
     - 58,737
     - 55.7%
   * - r20
     - the r18 layout
     - drc on further draws of the grade's layout
     - the r18 layout
     - 0
     - +18.0 (FF)
     - 0
     - 0 judged in 245 of 340 windows (25 draws)
     - 58,737
     - 55.7%
   * - r21
     - the r18 layout
     - hand-off views of the grade and their check, abstract against 1.1's
     - the r18 layout
     - 0
     - +18.0 (FF)
     - 0
     - the r18 layout
     - 58,737
     - 55.7%
   * - r22
     - 65f6ac4
     - make signoff from a clean checkout, 1.0, 1.1 and the grade, all SIGNOFF PASS
     - +44.3 / +44.3 / +36.8
     - 0
     - +13.9 / +18.8 / +18.0 (FF)
     - 0
     - 0 judged
     - 56,670 / 58,037 / 58,737
     - 54.5% / 55.4% / 55.7%
   * - r23
     - 01a900d
     - release run of the grade (1.2), SIGNOFF PASS with --release
     - +36.8, the r18 layout
     - 0
     - +18.0 (FF)
     - 0
     - 0 judged
     - 58,737
     - 55.7%
   * - r24
     - 2b0c80b layouts
     - reading of the memory domain's worst paths of 1.1 and 1.2
     - mem +62.1 (1.1) / +37.2 (1.2)
     - 0
     - not read
     - 0
     - not run
     - 58,037 / 58,737
     - 55.4% / 55.7%
   * - r25
     - 0344dc6
     - controller bench on the 1.3 RTL, 50 seeds at each core period, and its bad inputs
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
   * - r26
     - ec98f75
     - both 1.3 ECOs to GDS, whole sign-off with --record, SIGNOFF PASS each
     - +44.4 (900 MHz) / +36.8 (1 GHz)
     - 0
     - +18.8 / +18.0 (FF)
     - 0
     - 0 judged
     - 58,059 / 58,765
     - 55.4% / 55.7%
   * - r28
     - 0344dc6
     - release runs of both 1.3 layouts, SIGNOFF PASS each with --release
     - +44.4 (900 MHz) / +36.8 (1 GHz), the r26 layouts
     - 0
     - +18.8 / +18.0 (FF)
     - 0
     - 0 judged
     - 58,059 / 58,765
     - 55.4% / 55.7%
   * - r27
     - 0344dc6, the r26 layouts
     - DRC over 12 and 8 draws: 40 of 47 and 51 of 65 touched windows, all clean
     - not timed
     - not timed
     - not timed
     - 0
     - 0 judged
     - 58,059 / 58,765
     - 55.4% / 55.7%
   * - r29
     - 0344dc6
     - make signoff from a clean checkout, 1.0, 1.1, 1.2 and both 1.3 layouts, all SIGNOFF PASS, every DEF to the byte
     - +44.3 / +44.3 / +36.8 / +44.4 / +36.8
     - 0
     - +13.9 / +18.8 / +18.0 / +18.8 / +18.0 (FF)
     - 0
     - 0 judged
     - the release layouts
     - the release layouts
   * - r30
     - 73f3df4 + the release 1.4 flow, scratch copies
     - two trial layouts of release 1.4 to the final stage, with and without clock gates, sign-off power on each
     - +26.7 (gates) / +18.8 (none), router's reading
     - 0
     - +4.6 / +16.7 (FF), router's reading
     - 0
     - not run
     - not recorded
     - not recorded
   * - r31
     - 17fbf14 (layout), 74f4bfa (record)
     - release 1.4 to GDS, whole sign-off run (failed only record), then SIGNOFF PASS with --record; own checks and views
     - +35.7
     - 0
     - +16.2 (FF)
     - 0
     - 0 judged
     - 58,553 (1,848 spares)
     - 55.7%
   * - r34
     - be30a1d
     - release run of release 1.4, SIGNOFF PASS with --release
     - +35.7, the r31 layout
     - 0
     - +16.2 (FF)
     - 0
     - 0 judged
     - 58,553
     - 55.7%
   * - r33
     - be30a1d, the r31 layout
     - DRC over 25 draws (the default and seeds 1 to 24), all clean: 244 of 340 windows
     - not timed
     - not timed
     - not timed
     - 0
     - 0 judged
     - 58,553
     - 55.7%
   * - r35
     - be30a1d
     - make signoff from a clean checkout, 1.0, 1.1, 1.2, both 1.3 layouts and 1.4, all SIGNOFF PASS, every DEF to the byte; CI on an idle machine in 1,032 s
     - +44.3 / +44.3 / +36.8 / +35.7 / +44.4 / +36.8
     - 0
     - +13.9 / +18.8 / +18.0 / +16.2 / +18.8 / +18.0 (FF)
     - 0
     - 0 judged
     - the release layouts
     - the release layouts
   * - r36
     - 877ac0a and the proofs after it
     - bench and mutant proofs against the survivors of nine draws; sign-off's function group on the six configurations
     - the release layouts, gate simulation only
     - not timed
     - not timed
     - not timed
     - not run
     - the release layouts
     - the release layouts
   * - r32
     - 0344dc6, the r26 layouts
     - DRC over 26 and 40 draws, all clean: every window with a changed cell, 44 of 47 and 60 of 65 touched windows
     - not timed
     - not timed
     - not timed
     - 0
     - 0 judged
     - 58,059 / 58,765
     - 55.4% / 55.7%
   * - r37
     - 8ee7e45, 57875b2
     - controller bench with the APB select on the 1.5 RTL, 50 seeds (one miss, in a controller's capture, then none with the fourth rule's 25 ns wait) and 10 on the whole block, each also from a power-up in test mode, the 1.5 final netlist on 50 seeds, the select's bad inputs on three seeds, earlier releases under their rules
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
   * - r38
     - be69332 (layout), a220ddb (constraints), 718dc07 (record)
     - release 1.5: the APB clock select in metal on release 1.4's spares (12 spares, 0 cells added, removed or moved, 25 nets rerouted), whole sign-off run (failed only record), then SIGNOFF PASS with --record; own checks with the equivalence in parts, views
     - +35.7
     - 0
     - +16.4 (FF)
     - 0
     - 0 judged
     - 58,553 (12 spares used)
     - 55.7%
   * - r40
     - 49c8585
     - release run of release 1.5, SIGNOFF PASS, 31 passed
     - +35.7
     - 0
     - +16.4 (FF)
     - 0
     - 0 judged
     - 58,553 (12 spares used)
     - 55.7%
   * - r39
     - 49c8585 (r38 layout)
     - DRC of release 1.5 over seeds 1 to 40: all clean, 257 of 340 windows over 39 placed draws, 20 of the 21 with a changed wire (the one left holds a rerouted piece of an old net)
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - 0 judged
     - not a layout
     - not a layout
   * - r41
     - 88b1012, c426b4b; merged in 8c7ea21
     - bench steps and a proof against the main configuration's survivors: seed 53 from 25 to 28 of 30, seed 41 to 28, seed 23 to 27
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
   * - r42
     - 392d9e4, 309e149, 2bf8e0d
     - bench steps and a proof against release 1.3's seed 61 survivors (25 to 27 of 30, 16 to 18 of 20) and the control ones of seeds 11 and 23; the merged bench on seven draws, every one over both bars
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
   * - r43
     - 3ca62e2, then 8df474d
     - make signoff from clean checkouts: the first stopped at 1.5 (no synthesized netlist, fixed in 84b70ea); the second built and signed off all seven layouts, each final DEF byte-identical to its release run's
     - the release layouts
     - the release layouts
     - the release layouts
     - the release layouts
     - the release layouts
     - the release layouts
     - the release layouts
   * - r44
     - 1535271, faee0f8
     - release 1.6 RTL: mends of R64 to R73, each with a directed test that fails on release 1.5's RTL, folded into the twelve sign-off runs; the review of the mends (R72 to R74)
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
   * - r45
     - e480eca (layout), faee0f8 (bench), fd56c84 (release run)
     - release 1.6 laid out again on release 1.1's pins; three layouts signed off on the way (power 46.864 mW over 46.8, then the power-up check of the bench), then SIGNOFF PASS with --record, 30 passed; own checks, views
     - +41.5
     - 0
     - +16.1 (FF)
     - 0 (7,734 tracks over after the first routes)
     - 0 judged, 0 router violations
     - 61,008 (1,848 spares)
     - 57.4%
   * - r46
     - 72c6c2d
     - crossing entries narrowed to their reasons; releases 1.0 to 1.5 give 1,248 unlisted crossings of the issued byte counts in func and in capture, now open rows
     - the release layouts
     - the release layouts
     - the release layouts
     - the release layouts
     - the release layouts
     - the release layouts
     - the release layouts
   * - r47
     - fd56c84 (r45 layout)
     - DRC of release 1.6 over the default draw and seeds 1 to 6: all clean, 195 of 340 windows over 7 draws
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - 0 judged
     - not a layout
     - not a layout
   * - r48
     - bb0a547 (r45 layout)
     - release 1.6's clock arrival, insertion, skew and scan chains read again for the integration notes: 16 chains, 10,455 elements, longest 706; insertion 317.0 ps, skew 23.4 / 13.3 ps
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
