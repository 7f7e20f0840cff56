r15: make signoff from a clean checkout, releases 1.0 and 1.1
==============================================================

A fresh clone of commit 571dc93, with an empty ``build/`` and an empty home
folder, ran ``make signoff`` with four threads: release 1.0 from synthesis
to GDS with its own checks and its whole sign-off run, then the release 1.1
ECO on that layout (the patched copy, its synthesis, the cone analysis, the
ECO stage, fill and the final stage), the ECO's equivalence with the
patched RTL, its frozen table, its own checks and simulations, the
hand-off views of 1.1, the whole sign-off run of 1.1, and the views check
with its bad inputs. It took 1 hour 14 minutes, on a machine that also ran
DRC draws and the release run's first checks, and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS kimbolton_qm: 30 passed; not applicable: frozen, antenna, levels, faults
   Verdict: EQUIVALENT
   eco_frozen: 891 removed cells
   chain 15 (mem) measured length 600 parity 1, expected 600 parity 1, 0 mismatches: PASS
   scan-sim-bad fails as it must
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kimbolton_qm_eco: 31 passed; not applicable: antenna, levels, faults
   views_check_compare: pass
   views_check fails on both bad views, as it must

Both final DEFs are byte for byte those of the working build that r13 and
the release run r16 read (1.0: the r07 layout; 1.1: ECO trial 4 of r12),
and the views check's table is the same file, so the figures that the
README and the integration notes quote hold for this build. The largest
difference of a judged row between the timing models and flat timing is
4.57 ps (completion inputs, hold, func at SS), within the check's 5 ps.

What this run does not cover: the DRC draws beyond each sign-off run's
default one (r14), the mutants check on other seeds (r11), and the proofs
of ``make mutant_proofs`` on the patched RTL. They ran on the 1.0 RTL in
this run; of the files they read, the patch changes only the package, and
there only the epoch's width, which none of the proved modules uses.
