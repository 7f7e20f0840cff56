r38: Release 1.5 layout, the APB clock select in metal on release 1.4's spares
==============================================================================

``make GRADE=1v5 layout`` ran the new ECO stage (``flow/spare_eco.tcl``) on
release 1.4's final database: the 12 spare cells of ``spare_g05`` and
``spare_g17`` that the connection file ``eco/apb_select_spares.txt`` names
took their nets, the AO22 of the old mux took its new selects, and only the
changed nets were routed again. No cell was added, removed, resized or
moved, and the fill was not touched. The stage took 35 s at 4 threads, the
final stage 99 s. The final DEF (``9e3c7de6``) came out the same from the
flow of commit be69332 and again after the shift and capture constraints
created ``pclk`` ahead of their clocks (commit a220ddb).

.. code-block:: text

   spare_eco: 13 cells used, 39 pins connected, 25 tie inputs cut, 12 nets added, 23 nets routed again, 0 violations

The spec's plan was 12 spares, 12 new nets and about 23 nets routed again.

Sign-off
--------

The first whole run, ``signoff run signoff/kimbolton_qm_1v5.toml`` on the
layout of be69332, passed every check but ``record``, since the
configuration had no row yet:

.. code-block:: text

   SIGNOFF FAIL kimbolton_qm_1v5 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   PASS  frozen       5 of 5 items passed        ports, pins, pin_order, outline, base_layers: 0 changes
   PASS  goals        10 of 10 items passed      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0), nets_rerouted 25 (at most 40)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed

.. list-table:: Release 1.5 against release 1.4 (r31), sign-off figures
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Setup, SS, func / shift / capture
     - +35.7 / +88.7 / +35.7 ps
     - +35.7 / +88.7 / +35.7 ps
   * - Hold, FF / SS
     - +16.2 / +39.3 ps
     - +16.4 / +39.3 ps
   * - Power, TT, workload
     - 45.22 mW
     - 45.22 mW
   * - Static IR drop, VSS / VDD
     - 1.76% / 1.36%
     - 1.76% / 1.36%
   * - Wire length
     - 409,749 um
     - 409,920 um
   * - Coverage, lines / branches
     - 98.5% / 96.7%
     - 98.5% / 96.7%
   * - Mutants, all / control
     - 93.3% / 85%
     - 93.3% / 85%

The worst hold at FF is now an APB input (``pwdata[26]`` into
``u_apb_regs/bound[3][26]``, capture mode), whose capture clock arrives
later: the select's three new loads on ``pclk``'s input buffer put the APB
registers' mean arrival in func at SS at 217.5 ps from the port, 10.1 ps
later than in release 1.4 (140.4 ps at FF, +5.0 ps). That is more than the
plan's few picoseconds, which counted the pins and wire but not the slower
edge of the buffer. The core and memory trees are release 1.4's (skew 21.7
and 14.8 ps, insertion at most 317.2 ps).

A second whole run with ``--record`` on the same layout (commit 718dc07)
ended ``SIGNOFF PASS kimbolton_qm_1v5: 30 passed; not applicable: antenna,
levels, faults, record`` with the same figures, and wrote the
configuration's row of ``runs/signoff.csv``.

Own checks
----------

- Select timing at both corners: ``A2`` of the APB select changes 142.9 ps
  (SS) and 65.5 ps (FF) after ``pclk`` falls at ``A1`` and settles 4.8 ns
  before the next rise, against 50 ps. ``B2`` is reported, 68.6 ps after
  the fall at FF. The controllers' figures are release 1.4's.
- Spare cells (``make GRADE=1v5 spare_cells``): 12 cells used in 2 groups,
  exactly those that the fix names. The 86 groups still whole lie within
  17.3 um of every point of the rows (limit 18 um) and four within 39.2 um.
  The check fails on a copy without ``spare_g06`` (24.1 um) and on a fix
  list without ``spare_g05_nand2x1_1``.
- Cell by cell against release 1.4's netlist: 58,567 cells kept on their
  masters and nets, the 39 pins of the connection file changed, none added
  or removed. A copy with one gate's master changed fails.
- Equivalence, in parts. ``make GRADE=1v5 equivalence_final`` cuts the 12
  spares, the AO22 and the tie that the ``A2`` gate keeps out of the final
  netlist and proves them equal to the patched ``apb_clk_select``
  (EQUIVALENT), checks that the patch changes no RTL file but the select
  and its instance, holds every other cell to release 1.4's netlist as
  above, and takes release 1.4's own proof of its final netlist against
  release 1.3's RTL. The same proof of a cut whose ``A2`` gate lost the
  reset hold fails. The synthesized netlist of release 1.5's RTL is proved
  EQUIVALENT whole. A proof of the whole final netlist ended INCONCLUSIVE
  twice, after about 1,400 s each: once guided by the stages of release
  1.5's synthesis, whose names the layout does not have, and once by
  release 1.4's, which lack the new select. Sign-off's ``equiv`` and ``rtl``
  checks passed on the whole netlist.
- Simulations: the scan shift through all 16 chains (9,915 elements), the
  four-state simulation and the controller simulation passed on release
  1.5's sources and final netlist, each with its bad input failing. The
  controller bench with the APB select passed 50 seeds on the final netlist
  and 3 from a power-up in test mode (r37).
- Worst paths and path classes at both corners: the same setup endpoints
  as release 1.4 (the dequeue queue's slots to ``discard_q``, +25.6 ps in
  the router's timing). No path of the select is among them.
- Views: ``make GRADE=1v5 views views_check views_check_fails lef_compare``
  wrote the views into ``build/views_1v5``. The models agree with flat
  timing within 2.75 ps, and the LEF has release 1.1's outline, pins,
  order, directions and shapes. The shift and capture SDC files define
  ``pclk``.

``doc/layout_1v5_fix.png`` shows the fix's region: the two groups, the
AO22 between them and the 12 new nets.

Not checked here: the DRC deck beyond its default draw (r39); the layout's
delays in simulation, which has none.
