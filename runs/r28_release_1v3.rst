r28: Release runs of release 1.3
================================

``signoff run signoff/kimbolton_qm_occ.toml --release`` and the same for
``signoff/kimbolton_qm_1ghz_occ.toml``, at commit 0344dc6, on the layouts of
r26 (final DEF digests ``8c2380a6`` and ``e04c0842``):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kimbolton_qm_occ: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_1ghz_occ: 31 passed; not applicable: antenna, levels, faults

Nothing is pending in either configuration. The figures equal those of
r26 to the digit (``record``). Not applicable: antenna (the kit has no
antenna rules), levels (no macro is a hardened block with its own netlist)
and faults (no fault list). The runs overlapped the clean-checkout build of
r29, which ran no sign-off run at the same time except its release 1.0 run
during the first of them.
