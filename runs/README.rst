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
