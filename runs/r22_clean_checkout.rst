r22: make signoff from a clean checkout, releases 1.0, 1.1 and 1.2
===================================================================

A fresh clone of commit 65f6ac4, with an empty ``build/`` and an empty home
folder, ran ``make signoff`` with the default thread counts: release 1.0
from synthesis to GDS with its own checks and its whole sign-off run, the
release 1.1 ECO on that layout with its checks, views, views check and
whole sign-off run, and then ``make GRADE=1ghz grade_signoff``: the grade
from synthesis to GDS on release 1.1's pins, the equivalence of its
synthesized and final netlists with release 1.1's RTL, its feed points and
pin tables against the committed ones, the controller simulation at 1.0 ns,
the four-state and scan shift simulations with their bad inputs, the worst
paths, clock arrivals and path classes, its whole sign-off run, its views,
their check with its bad inputs, and the comparison of its LEF with 1.1's
with its bad input. It took 1 hour 44 minutes, on a machine that also ran
DRC draws and CI, and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS kimbolton_qm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_eco: 31 passed; not applicable: antenna, levels, faults
   views_check_compare: pass
   views_check fails on both bad views, as it must
   Verdict: EQUIVALENT
   scan-sim-bad fails as it must
   SIGNOFF PASS kimbolton_qm_1ghz: 31 passed; not applicable: antenna, levels, faults
   lef_compare: same outline, pins, pin order, directions and shapes
   exit 0 after 6271 s

The final DEFs, against those that r15 rebuilt from a clean checkout of
571dc93 (the same as the 1.0 and 1.1 release runs read) and the grade's of
r18 in the working build:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of ``final.def``
     - Same as
   * - 1.0, ``build/flow``
     - ``ad34b35ff5745031ca6eb0bba9864905f5cf25f2524ff136a91e93146dabbe18``
     - r15, to the byte
   * - 1.1, ``build/eco``
     - ``11899c04ae6f5aeaa12b9044a032c88d8d61378542c0ab2b864c9e22a15f19be``
     - r15, to the byte
   * - 1.2, ``build/flow_1ghz``
     - ``ac37fd7849ab79a6b893dde78b8058abef405f94e822a201dbe2cd100aa38e59``
     - r18 to r21, to the byte

So the parameterized constraints, the grade's variable and the flow's
changes leave releases 1.0 and 1.1 as they were, and the figures that the
README and the integration notes quote for all three hold for this build.
The views checks' tables of 1.1 and of the grade are the same files as in
the working build.

What this run does not cover: the DRC draws beyond each sign-off run's
default one (r14 and r20), the mutants check on other seeds (r11), the
listed miss of review row R40 (``make occ_mode_change_miss``), and the
proofs of ``make mutant_proofs`` on release 1.1's RTL; they ran on the 1.0
RTL, as in r15.
