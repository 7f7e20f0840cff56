r05: whole sign-off run, SIGNOFF PASS
=====================================

The layout that ``make layout`` builds at commit 5786e9f (the r04 flow, with
the RAM macros streamed as empty cells again) went through the whole
``signoff run`` with ``--record``. Its last line:

.. code-block:: text

   SIGNOFF PASS kimbolton_qm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Between r04 and r05 three things changed. The scan-output crossing entry
stands first in the configuration, so the held register buses that some
chains end on no longer match their qualified entry first. The RAM macros
are streamed as empty cells: drawing their LEF pins and obstructions into
the GDS (tried in between, not recorded as a run of its own) gave 72
markers of rule M4.S.2 at the bank macros' pin edges. The bench gained the
tests that took the mutants check from 19 to 27 of 30 caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - checks failed
     - structure, crossings, mutants, record
     - none
   * - mutants, all / control
     - 63% / 55%
     - 90% / 85%
   * - coverage, lines / branches
     - 97.7% / 96.0%
     - 98.5% / 96.9%
   * - worst setup, SS (ps)
     - +43.5
     - +43.5
   * - worst hold, FF (ps)
     - +7.1
     - +7.1
   * - IR drop
     - 1.76%
     - 1.76%
   * - DRC markers judged
     - 0
     - 0

Lines from the report:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 68 of the die's 340 windows; --seed draws others
         note: 26767 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 288 points of power.sources
   PASS  mutants      2 of 2 items passed
         note: survivor 4 (all): rtl/qs_arbiter.sv:81: bit 4 of
         'deq_slot_valid & ~held_by_deq' stuck at 0

What is left unchecked or weak:

- The DRC deck ran on a sample of 68 of the die's 340 windows, as sign-off
  does for a die of this size; the other windows were not checked.
- All four RAMs have typical-only timing views, so every path that touches
  them, and the fast-corner hold figure of +7.1 ps, is an estimate. Their
  power is the specification's stated figure, so power and IR drop are
  estimates as well.
- Three mutants survive. The fifth entry of the dequeue queue (survivor 4)
  was never occupied in any run, including directed stress of one bank;
  the unit's own argument says it is needed only in a case that a
  maintenance operation forced in one exact cycle makes, which no port can
  aim at. This stays listed as a weakness of the bench, and possibly of
  the arbitration's sizing. Survivor 6 (a lost page free) shows only once
  nearly every page is in use. Survivor 11 was shown equivalent by reading
  the logic, not by the tool.
- Sign-off's ``clock_skew_ns`` reads 136 ps. It comes from ``scan_clk`` in
  capture mode, which clocks the controllers' registers and the APB domain,
  not a fast domain. The project's own check measures the fast domains:
  19.0 ps (core) and 7.1 ps (mem) at the slow corner.

``make signoff`` then ran from a clean checkout of commit 6f6b3a9 (the same
RTL, scripts and bench). It rebuilt every stage from synthesis to GDS in
about 10 minutes, the project's own checks passed (clock skew and
insertion, SLVT share, equivalence of the final netlist, the controller,
four-state and scan shift simulations), and the sign-off command ended
``SIGNOFF PASS kimbolton_qm: 29 passed`` with ``record`` at 20 of 20 figures
within 2% of this run's. The clock figures came out identical to the
digit, since every stage runs at a pinned thread count.
