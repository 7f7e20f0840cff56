r45: Release 1.6 layout and sign-off
====================================

``make GRADE=1v6 layout`` laid out release 1.6's RTL (r44) from synthesis on
release 1.1's pins, with release 1.4's settings and release 1.5's
constraints. Synthesis gave 48,668 cells, the floorplan 53.0% (52.6% before
the parked bits were gated, see below), global routing no overflow after
its first routes (7,734 tracks over, all cleared), detailed routing no
violation, and the final database 61,008 cells, 1,848 of them spares, in
the outline of release 1.1. The stages took 88 s (clock trees), 77 s (global
route), 46 s (detailed route) and 142 s (final) at 8 threads. Final DEF
``baa18765``.

Three layouts were signed off on the way:

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off
     - What it showed
   * - first, RTL of the eight mends (R64 to R71)
     - stopped after 19 checks had passed, when the review of the mends
       called for two more (R72, R73)
     - nothing failed
   * - second, all mends (final DEF ``b912f8e2``)
     - ``SIGNOFF FAIL``, 29 passed, ``goals``: ``power_mw: 46.864 (at most
       46.8)``
     - the lanes' 512 parked bits were clocked in every cycle
   * - third, each word's parked bits under an enable of their own (final
       DEF ``baa18765``)
     - ``SIGNOFF FAIL``, 29 passed, ``gatesim``: 12 final-netlist runs from
       a random start, ``evict_valid high from the third clk_mem edge after a
       reset's assertion`` at 1.6 ns
     - the bench took the power-up without an assertion; the port shows its
       register's random state until the engine's reset has reached it
   * - the same layout, the bench mended (commit faee0f8)
     - ``SIGNOFF PASS kimbolton_qm_1v6: 30 passed; not applicable: antenna,
       levels, faults, record`` (with ``--record``)
     -

The release run, ``signoff run signoff/kimbolton_qm_1v6.toml --release`` on
the same layout with the sources and recorded figures of commit fd56c84,
passed every check with nothing open, and its figures matched the record:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS kimbolton_qm_1v6: 31 passed; not applicable: antenna, levels, faults

It took 41 minutes beside DRC draws of r47; its bench runs took 80 s.

The gating of the parked bits took 0.71 mW at TT (46.86 to 46.15 mW) and
1,388 cells, and left timing as it was.

.. code-block:: text

   PASS  slack        63 of 63 items passed   setup/func/SS 0.041475 ns, u_apb_regs/u_mem_cfg/dst_data[192] to u_evict_engine/u_tokens/tokens[0][4]
                                              hold/shift/FF 0.016095 ns, scan_in[1] to u_apb_regs/u_core_cfg/dst_data[228]/SI
   PASS  power        6 of 6 items passed     total 46.15 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  ir           2 of 2 items passed     drop/VDD 1.3711 %, drop/VSS 1.7519 %
   PASS  coverage     3 of 3 items passed     lines 99.175 %, branches 98.182 %
   PASS  mutants      2 of 2 items passed     all 86.667 % (26 of 30), control 80 % (16 of 20)
   PASS  crossings    18 of 18 items passed
   PASS  frozen       4 of 4 items passed     ports, pins, pin_order, outline: 0 changes
   PASS  rtl          7 of 7 items passed     10476 of 10528 registers' next states proved, 0 differences in 64 random runs
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed     the deck ran on 68 of the die's 340 windows

.. list-table:: Release 1.6 against release 1.4 (r31) and 1.5 (r38), sign-off figures
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
     - 1.6
   * - Setup, SS, func / shift / capture
     - +35.7 / +88.7 / +35.7 ps
     - +35.7 / +88.7 / +35.7 ps
     - +41.5 / +127.6 / +41.5 ps
   * - Hold, FF / SS
     - +16.2 / +39.3 ps
     - +16.4 / +39.3 ps
     - +16.1 / +40.7 ps
   * - Power, TT, workload
     - 45.22 mW
     - 45.22 mW
     - 46.15 mW (limit 46.8)
   * - Static IR drop, VSS / VDD
     - 1.76% / 1.36%
     - 1.76% / 1.36%
     - 1.75% / 1.37%
   * - Cells, routed / synthesized
     - 58,553
     - 58,553
     - 61,008 / 48,654
   * - Wire length
     - 409,749 um
     - 409,920 um
     - 443,776 um
   * - Coverage, lines / branches
     - 98.5% / 96.7%
     - 98.5% / 96.7%
     - 99.2% / 98.2%
   * - Mutants, all / control
     - 93.3% / 85%
     - 93.3% / 85%
     - 86.7% / 80%

The own checks (``make GRADE=1v6 grade_checks``) passed on the third layout:
equivalence of the final netlist with release 1.6's RTL (EQUIVALENT), the
controller bench on 50 seeds of the final netlist and on 3 from a power-up
in test mode, the four-state and scan shift simulations (16 chains, 10,455
elements) and their bad inputs, skew and insertion (core 23.4 ps, memory
13.3 ps, insertion 317.0 / 275.1 ps in shift at SS), the selects against
their clocks (at least 131.2 ps after a fall and 174.6 ps before a rise,
the APB select 137.7 / 4,658.9 ps), the spare cells (whole groups within
11.5 um, four within 39.2 um, the table equal to ``doc/spare_cells_1v6.rst``)
and the reset-edge probe. The floorplan and scan check gives 53.1% at the
floorplan against 52% within 1%, listed in ``signoff/pending``; CI's run on
commit 72c6c2d first failed on it, and on the APB select's plain flops, which
the check now takes like the controllers' own. The hand-off views
(``make GRADE=1v6 views views_check lef_compare``) agree with flat timing
within 1.37 ps, and the LEF has release 1.1's outline, pins, order,
directions and shapes.

CI, ``.ci/run`` on a fresh clone of commit faee0f8 with an empty home
folder, passed in 1,544 s beside the recording run (load average about 22
on 15 cores). It now runs release 1.6's bench under its configuration, its
early check in place of release 1.4's, and the reset-edge probe. A clone of
commit f114cd4 then passed in 1,459 s beside two DRC draws. A clone of
commit 72c6c2d had failed the floorplan and scan check on release 1.6's
utilization and on the APB select's plain flops, which commit 160c30c
answered.

Mutant survivors
----------------

The draw of release 1.6 passes both bars with fewer to spare than release
1.5's draw. No test was written for these survivors yet:

- all: ``select_lane`` line 141, a slot's word compare stuck at 1 in
  ``word_freed`` (lane 1); ``qs_arbiter`` line 90, bit 4 of the eligible
  dequeue entries stuck at 0; ``ee_token_buckets`` line 32, bit 7 of
  channel 7's level stuck at 1 in the compare with its depth;
  ``bank_xbar`` line 113, ``enq_push_slot != '0`` stuck at 1 in the head's
  next valid.
- control: ``bank_xbar`` line 112, ``enq_slot_valid[0]`` stuck at 1 in
  ``arr_kept``; ``es_wheel_bank`` line 300, ``first_valid_q`` stuck at 1 in
  bank 3; ``sync_bit`` line 17, the reset of the core settings request's
  synchronizer stuck off; ``select_lane`` line 246, the reset of lane 0's
  ``search_valid_q`` stuck off.

Four of them sit in logic that release 1.6 added or changed (``word_freed``,
the second grant of ``qs_arbiter``, the head prediction of ``bank_xbar``).

Not run
-------

Only the default DRC draw ran in the sign-off runs (68 of 340 windows);
the further draws are in r47. The project's mutant proofs were not run on
release 1.6's RTL (r44).
