r29: make signoff from a clean checkout, releases 1.0 to 1.3
============================================================

A fresh clone of commit 0344dc6, with an empty ``build/`` and an empty home
folder, ran ``make signoff`` with the default thread counts: release 1.0
from synthesis to GDS, the 1.1 ECO, the 1 GHz grade from synthesis on 1.1's
pins, each with its own checks, whole sign-off run, views and views check,
and then ``make modes_signoff``: the controller bench on the patched RTL,
50 seeds at each core period, with its bad inputs and the four-state
simulation, and for each release 1.3 layout the ECO from synthesis to GDS,
its own checks (equivalence, cell-by-cell comparison with its base, select
timing, skew and insertion, SLVT share, the controller bench on its final
netlist at both core periods, scan shift through every chain, worst paths,
pin tables, clock arrival, feed points), its whole sign-off run, its views,
their check with its bad inputs, and the comparison of its LEF with its
base's. It took 3 hours 5 minutes (11,099 s) on a machine that also ran the
release runs r28, DRC draws and CI, and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS kimbolton_qm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_occ: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_1ghz_occ: 31 passed; not applicable: antenna, levels, faults
   Verdict: EQUIVALENT (5 times)
   50 seeds, 0 failed (controller bench: RTL at both periods, each final netlist at both periods)
   lef_compare: same outline, pins, pin order, directions and shapes (3 times)
   make signoff exit 0 after 11099 s

Every final DEF is byte-identical to the release layouts':

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF, first 8 hex digits of SHA-256
   * - 1.0
     - ``ad34b35f``
   * - 1.1
     - ``11899c04``
   * - 1.2 at 1 GHz
     - ``ac37fd78``
   * - 1.3 at 900 MHz
     - ``8c2380a6``
   * - 1.3 at 1 GHz
     - ``e04c0842``

Not run by ``make signoff``: the extra DRC draws of r27 and the release
runs, which are runs of their own.
