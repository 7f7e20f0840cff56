r08: make signoff from a clean checkout
=======================================

A fresh clone of commit 36427b0, with an empty ``build/`` and an empty
home folder, ran ``make signoff``: synthesis to GDS, the final netlist's
equivalence, the drop check's feed points, the clock and SLVT checks, the
hand-off views and their check (with its bad inputs), the worst-path report,
the pin tables and clock arrivals, the controller, four-state and scan
shift simulations, and the whole sign-off run. It took 30 minutes 19
seconds and ended:

.. code-block:: text

   views_check_compare: pass
   views_check fails on both bad views, as it must
   pin_table: 353 signal pins in 81 rows, 216 supply shapes of VDD, VSS
   PASS  record       20 of 20 items passed
   SIGNOFF PASS kimbolton_qm: 30 passed; not applicable: frozen, antenna,
   levels, faults

Its layout is the r07 layout to the byte (the final DEF compares equal), and
the clock report and the SLVT count are equal to r07's. Every sign-off
figure equals the r07 run's, which the README and the integration notes
quote:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (r07)
     - r08
   * - setup, SS, func / shift / capture
     - +44.3 / +105.1 / +44.3 ps
     - +44.3 / +105.1 / +44.3 ps
   * - hold, FF, func / shift / capture
     - +17.5 / +13.9 / +17.5 ps
     - +17.5 / +13.9 / +17.5 ps
   * - power, IR drop
     - 48.0 mW, 1.76%
     - 47.98 mW, 1.76%
   * - wire length, cell area
     - 415,038 um, 8,289.8 um2
     - 415,040 um, 8,289.8 um2
   * - skew core / mem, worst insertion
     - 19.9 / 8.1 ps, 299.6 ps
     - the same
   * - SLVT share
     - 5.3%
     - 5.3%

Every stage runs at a pinned thread count, which is why the layout repeats
exactly. Not covered by this run: the bench changes that landed after
36427b0 (the release run covers them on the same layout).
