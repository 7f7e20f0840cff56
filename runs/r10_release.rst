r10: release run, release 1.0
=============================

``signoff run signoff/kimbolton_qm.toml --release`` on commit 8942a5d, whose
layout is the r07 layout (``make layout`` at 421cc01, rebuilt to the byte
by the clean-checkout run r08) and whose bench is r09's. Nothing stands in
``signoff/pending``. The run took about 20 minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed
   SIGNOFF PASS kimbolton_qm: 30 passed; not applicable: frozen, antenna,
   levels, faults

Its report holds ``"release": true`` and nothing not run. The figures equal
the record that the run before it wrote (r09's bench, r07's layout): setup
+44.3 ps at SS, hold +13.9 ps at FF, die 30,970 um2 against the goal of at
most 30,971, IR drop 1.76% (VSS) and 1.40% (VDD), power 48.0 mW, mutants
28 of 30 and 17 of 20, coverage 98.5% of lines and 97.0% of branches.

A release run can't also write the record, so the record came from a whole
run of its own on the same commit's files just before (SIGNOFF PASS, with
``--record``). The clean-checkout ``make signoff`` (r08) ran at 36427b0,
before the bench of r09, and gave the same layout and timing figures.

Open at the release, as the README lists: DRC on 232 of the 340 windows,
the RAMs' typical-only views, the mutants survivors on other draws, the
single RC corner of the kit's extraction rules, and the rules that the
neighbours must keep.
