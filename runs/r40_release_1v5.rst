r40: Release run of release 1.5
===============================

``signoff run signoff/kimbolton_qm_1v5.toml --release`` on commit 49c8585,
with the layout of r38 (final DEF ``9e3c7de6``) and the benches of that
commit: the testbench with the tests of r36 and release 1.5's capture
sessions (scan_clk held low for five ``pclk`` periods after each change),
and the controller bench of r37. Every check passed, nothing was pending,
and the figures matched the row that r38 recorded.

.. code-block:: text

   PASS  frozen       5 of 5 items passed      ports, pins, pin_order, outline, base_layers: 0 changes
   PASS  goals        10 of 10 items passed    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25 (at most 40); power_mw 45.217 (at most 46.8)
   PASS  rtl          7 of 7 items passed      note: 51 of 31503 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed      93.333 % / 85 %
   PASS  coverage     3 of 3 items passed      98.485 % of lines, 96.732 % of branches
   PASS  record       20 of 20 items passed
   SIGNOFF PASS kimbolton_qm_1v5: 31 passed; not applicable: antenna, levels, faults

The run took 33 minutes (1,989 s to the last check) beside the DRC draws of
r39 and the function-group runs of r36. The random part of the RTL
comparison is the admission multiply's upper bits, as in release 1.4 (50 of
31,491 points there); the fix itself is proved in full by the project's
equivalence in parts (r38).

CI, ``.ci/run`` on a fresh clone of commit 628c1ce with an empty home
folder, passed in 1,181 s while four DRC draws of r39 ran beside it (load
average about 10 on 15 cores). It now runs release 1.5's bench under its
configuration, the controller bench on release 1.5's sources with its bad
inputs and the four-state simulation (``make v15_draws`` on five seeds and
two whole-block seeds), and leaves out release 1.4's bench run, which
repeated release 1.3's. On commit e49233b, with nothing else running (load
average 0.1 at its start), the same passed in 1,052 s, within the 20
minutes that it aims at.
