r16: release run of release 1.1
================================

``signoff run signoff/kimbolton_qm_eco.toml --release`` on commit 32f7387,
on the 1.1 layout that r13 signed off and r15 rebuilt to the byte from a
clean checkout. Nothing stood in ``signoff/pending``. The run took 21
minutes and ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kimbolton_qm_eco: 31 passed; not applicable: antenna, levels, faults

The report gives ``release: true``. Its figures are those of r13 and r15:
setup at SS +44.3 / +95.6 / +44.3 ps (func / shift / capture), hold at FF
+18.8 ps and at SS +46.2 ps in every mode, 48.1 mW at the workload, a
static drop of 1.76%, coverage 98.5% of lines and 96.7% of branches,
mutants 93.3% of all and 85% of control on the default draw, and the ECO's
2,258 cells added, 891 removed, 0 moved and 5,949 nets routed again.

Not applicable, as for release 1.0: antenna (the kit has no antenna
rules), levels (no hardened block inside) and faults (no project fault is
listed). The drc check covered its default 68 windows; r14 gives the
further draws and the 11 touched windows that none reached.
