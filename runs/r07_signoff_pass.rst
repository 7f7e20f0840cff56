r07: straps on their tracks, hold margin 22 ps, SIGNOFF PASS
============================================================

The layout that ``make layout`` builds at commit 421cc01 went through
``make signoff`` in the working checkout: the final netlist's equivalence,
the drop check's feed points, the clock and SLVT checks, the hand-off
views, the controller, four-state and scan shift simulations (each also
seen to fail on its bad input), and the whole sign-off run. Its last line:

.. code-block:: text

   SIGNOFF PASS kimbolton_qm: 30 passed; not applicable: frozen, antenna,
   levels, faults

Two things changed against r06. The M7 supply straps sat 16 nm west of
their tracks, because the grid puts a strap's centre line at its offset
and the offset had been computed for its edge. Each VDD strap then came
16 nm from the reserved track beside it, half of M7's spacing, so 36 of
the 1,004 reserved tracks could not have been used. The straps are now
centred on the two free tracks of their group, 32 nm from each reserved
wire, and the floorplan check holds that clearance. The hold repair margin
went from 16 to 22 ps. The placement and the clock trees are the same as
in the run with the margin at 22 and the old straps, since the grid's M7
touches no cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - setup, SS, func / shift / capture (ps)
     - +43.5 / +72.5 / +43.5
     - +44.3 / +105.1 / +44.3
   * - hold, FF, func / shift / capture (ps)
     - +9.5 / +7.1 / +9.5
     - +17.5 / +13.9 / +17.5
   * - hold, SS (ps)
     - +27.1
     - +46.2
   * - placed cells
     - 54,938
     - 56,670
   * - wire length
     - 412,427 um
     - 415,038 um
   * - IR drop, worst rail (VSS)
     - 1.76% (12.3 mV)
     - 1.76% (12.3 mV)
   * - power (TT, workload)
     - 47.4 mW
     - 48.0 mW
   * - RAM macros in the GDS
     - empty cells
     - pins and supply straps drawn, drc and lvs pass
   * - committed RAM views against fresh ones (rebuilt)
     - not listed
     - 8 of 8 equal

The worst hold at FF in shift mode (+13.9 ps) is the input path from
``scan_in[9]`` to a shadow register's scan input in the APB register
block, so it depends on the top level's own timing of ``scan_in``. The
worst internal hold at FF is +17.5 ps (func and capture), which leaves
room for the 4 to 6 ps that flat timing at the top level can take.

Lines from the report:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
         note: traced to their pins, and not checked inside: fakeram_256x128,
         fakeram_256x64, sram2p_128x64, sram2pm_128x64
   PASS  slack        63 of 63 items passed
         note: paths that touch fakeram_256x128, fakeram_256x64, sram2p_128x64
         and 1 more are estimates: the timing views are typical only
   PASS  drc          3 of 3 items passed
         note: the deck ran on 68 of the die's 340 windows; --seed draws others
         note: 26864 markers lie in 13 rules that stock blocks break too, and
         are not judged
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 4 (all): rtl/qs_arbiter.sv:81: bit 4 of
         'deq_slot_valid & ~held_by_deq' stuck at 0
         note: survivor 6 (all): rtl/ee_page_alloc.sv:76: '!queue_full'
         stuck at 0
         note: survivor 11 (all): rtl/ee_token_buckets.sv:32:
         u_evict_engine.u_tokens.g_bucket[7].level[7] stuck at 1 in
         'level > cap'
   PASS  record       20 of 20 items passed

What is weak or was not checked:

- The drc check's default draw covers 68 of the 340 windows. The other
  draws are recorded in the DRC windows record beside this one.
- The RAMs have typical-only timing views, so every path that touches one,
  the fast-corner hold figures, power and IR drop are estimates.
- lvs traces the wires to the RAMs' pins and does not look inside them.
- The three survivors above stay until the bench's new runs land.
