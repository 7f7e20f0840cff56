r43: make signoff from a clean checkout, releases 1.0 to 1.5
=============================================================

``make signoff`` builds every release from synthesis or its ECO and signs
each off: release 1.0 to GDS, the 1.1 ECO, the 1 GHz grade, release 1.4
from synthesis on 1.1's pins, the 1.5 metal-only ECO on 1.4's final
database, and then both release 1.3 ECOs, each with its own checks, a
whole sign-off run, views and the views check. It ran twice, each time on
a fresh clone with an empty ``build/`` and an empty home folder, with the
default thread counts. The second attempt passed, with all seven final
DEFs byte-identical to the release runs'.

First attempt
-------------

The first attempt, on commit 3ca62e2 in a clone outside the project's
folder, stopped at release 1.5 after 10,886 s with exit status 2. Sign-off
found no synthesized netlist of the patched RTL:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/1v5/synth.v
   ERROR gatesim      12 of 13 items passed, 1082 s
           error synth/build: files.synth: there is no file build/1v5/synth.v
   FAIL  record       18 of 19 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells
   SIGNOFF FAIL kimbolton_qm_1v5 (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: lo...

Release 1.5's own checks prove its final netlist in parts and never ran
synthesis, while its configuration names ``build/1v5/synth.v``. The working
build of r38 had that file from the synthesis and equivalence run of the
patched RTL, so no run before this one saw the gap. Commit 84b70ea makes
release 1.5's ``equivalence_final`` depend on the equivalence of the
synthesized netlist, which builds it. Run in the same clone, that target
synthesized the patched RTL and gave ``Verdict: EQUIVALENT``.

Everything before release 1.5 passed, and the five layouts rebuilt to the
byte of their release runs:

.. code-block:: text

   SIGNOFF PASS kimbolton_qm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_1v4: 30 passed; not applicable: lock, antenna, levels, faults

The lock check was not applicable in that clone, because sign-off finds the
locked limits by a path relative to the checkout, and that clone lay
elsewhere. ``signoff lock`` in the project's own checkout gave ``LOCK
PASS`` (0 of 3 locked files missing or changed) on the same day. The second
attempt runs in a clone beside the project's checkout, where the lock check
applies.

Second attempt
--------------

The second attempt, on commit 8df474d (the fix, with the bench steps of r41
and of r42 up to 392d9e4), ran in a fresh clone beside the project's checkout and ended with
exit status 0 after 13,822 s (3 hours 50 minutes), on a machine that also ran the
sign-off draws of r42 and a CI run for part of the time. The lock check
passed in each of the seven runs:

.. code-block:: text

   SIGNOFF PASS kimbolton_qm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_1v4: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_1v5: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_occ: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kimbolton_qm_1ghz_occ: 31 passed; not applicable: antenna, levels, faults
   Verdict: EQUIVALENT (8 times, release 1.5's fix and its synthesized netlist among them)
   50 seeds, 0 failed (8 times: the controller bench on the RTL and on the final netlists)
   3 seeds, 0 failed (release 1.5's final netlist from a power-up in test mode)
   lef_compare: same outline, pins, pin order, directions and shapes (5 times)
   make signoff exit 0 after 13822 s

Every final DEF is byte-identical to its release run's:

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
   * - 1.4
     - ``368b2055``
   * - 1.5
     - ``9e3c7de6``

Each whole sign-off run used the bench of its commit, so the new bench
steps of r41 and r42 ran, with coverage and mutants, on every
configuration, the release 1.1, 1.4 and 1.3 at 1 GHz ones among them. The
last bench step of r42 (``single_old_completion``, commit 309e149) came
after this commit; it passed the design and bench checks of five
configurations in r42 and CI.

CI, ``.ci/run`` on fresh clones with an empty home folder, passed in 1,093 s
on commit 8c7ea21 and in 1,159 s on b17a0ef, both on a machine busy with
this run, the second under a lower priority.

Not run by ``make signoff``: DRC draws beyond sign-off's default, and the
release runs, which are runs of their own.
