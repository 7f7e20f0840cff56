r13: first whole sign-off of release 1.1
========================================

The sign-off command's whole run on the ECO's configuration
(``signoff/kimbolton_qm_eco.toml``), on the layout of ECO trial 4 (r12),
with the patched RTL, model and bench of that time. Every check passed but
one: ``record`` failed, because ``runs/signoff.csv`` had no row for the new
configuration yet. A second whole run with ``--record`` wrote those rows.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         note: placement: frozen.except allows 891 changes
   PASS  slack        63 of 63 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for kimbolton_qm_eco: run once with --record, and commit it
   SIGNOFF FAIL kimbolton_qm_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Before and after the ECO, from the 1.0 release run r10 and this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r10)
     - 1.1 (r13)
   * - Setup SS, func / shift / capture
     - +44.3 / +105.1 / +44.3 ps
     - +44.3 / +95.6 / +44.3 ps
   * - Hold FF, every mode
     - +17.5 ps (func), +13.9 ps (shift, a scan_in port path)
     - +18.8 ps
   * - Hold SS
     - +46.2 ps
     - +46.2 ps
   * - Power at the workload
     - 48.0 mW
     - 48.1 mW
   * - Static drop, VSS / VDD
     - 1.76% / 1.40%
     - 1.76% / 1.40%
   * - Wire length
     - 415,038 um
     - 449,120 um

The ECO's own figures, which the configuration's goals hold: 2,258 cells
added (goal at most 2,600), 891 removed (1,000), 0 resized, 0 moved (0), and
5,949 nets routed again (7,000). The worst setup path is the 1.0 one in the
enqueue pipeline (``s5_word`` to ``delta_sum_q``); no path of the new logic
is within 20 ps of it. The worst hold at the fast corner, +18.8 ps, runs
from the engine's ``remaining`` register into the page allocator.

The mutants check on the patched RTL drew the same survivors as on 1.0 (4,
11, 98, 102 and 103), all of them outside the new logic, and the one
mutant drawn in it (the engine's reset edge) was caught.

The drc check of this run, like every run, covers 68 of the 340 windows;
the windows that the ECO touched and the further draws are in r14.
