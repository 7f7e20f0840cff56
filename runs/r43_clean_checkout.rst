r43: make signoff from a clean checkout, releases 1.0 to 1.5
=============================================================

``make signoff`` builds every release from synthesis or its ECO and signs
each off: release 1.0 to GDS, the 1.1 ECO, the 1 GHz grade, release 1.4
from synthesis on 1.1's pins, the 1.5 metal-only ECO on 1.4's final
database, and then both release 1.3 ECOs, each with its own checks, a
whole sign-off run, views and the views check. It ran twice, each time on
a fresh clone with an empty ``build/`` and an empty home folder, with the
default thread counts.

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
