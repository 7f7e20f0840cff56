r07: check of the hand-off views
================================

``make views views_check views_check_fails`` on the r07 layout, at commit
64ce19a. The check times a small top (``tests/cases/views_top.v``) that
holds the block as a macro from its LEF and timing model, in each mode at
SS and FF, each corner in a session of its own, and compares the worst
slack of each port group with the block's own flat timing on its SPEF. The
top is timed twice, with the port delays of the flat run (which checks the
models) and with the hand-off SDC (which checks the constraints). The
tolerance is 5 ps.

Timing models against flat timing, largest difference of the judged rows:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - FF
   * - func
     - 0.46 ps (18 rows)
     - 1.48 ps (18 rows)
   * - shift
     - 0.49 ps (24 rows)
     - 1.59 ps (24 rows)
   * - capture
     - 0.52 ps (22 rows)
     - 2.64 ps (22 rows)

With the hand-off SDC every input group agrees within 0.5 ps at SS and
0.2 ps at FF. Every output group reads less slack at the top than flat,
by 5 to 37 ps (shift, SS, ``enq_ready`` setup: 5717.9 flat, 5681.2 top),
because one figure per clock cannot carry the block's common-path credit.
That errs on the safe side and is reported as "pass, less slack". The 80
rows that are not judged are the scan ports outside shift mode, which a
maximum delay without clock latency bounds and a model cannot carry, and
hold at SS or setup at FF read with the single figure per mode that the
SDC takes from the other corner.

Two faults of the first views were found this way and fixed at their
cause before this run:

.. list-table::
   :header-rows: 1

   * - Fault
     - Before
     - After
   * - port budgets counted from arrivals measured without the driver on
       the clock ports
     - inputs +10.1 to +13.5 ps optimistic at SS
     - -0.42 to +0.45 ps
   * - scan_en timed through the controllers' latches to the PLL clocks
     - -3687.6 ps (SS) at a top, no such path flat; the latch check 56 ps
       optimistic
     - no arc to the PLL clocks; 112.1 against 111.9 ps flat at SS

The LEF part reads the abstract and holds it to the floorplan: 353 ports,
each with a pin on its side and layer, VDD and VSS with 36 shapes each on
M7 alone, and 0 of the 1,004 reserved M7 tracks blocked. On its bad
inputs the check failed as it must: a model with the verdict outputs 30 ps
late (verdict setup -31.7 ps, FAIL) and a LEF with an obstruction over the
reserved track at x 96.400 um.

Not checked: recovery and removal, clock gating and pulse width at the
top; port slew, capacitance and fanout; the typical-corner models; only
the worst path of each group is compared; the LEF's pin widths and antenna
data. The SPEF at min RC is the max-RC extraction, since the kit's rules
hold one process model. The models' delay arcs carry no on-chip variation,
so a top must derate them as the hand-off SDC says.
