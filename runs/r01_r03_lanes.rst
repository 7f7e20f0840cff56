r01 to r03: first synthesis, the number of lanes and the fill adder
===================================================================

The first synthesis of the whole RTL (r01, LANES 4) gave 50,915 cells, of
which the eviction selection took 22,240 and the queue-state core 12,343.
After the scan swap and placement, 53,524 cells were placed (5,062 tap cells
aside). The lanes are the unit that moves size: a synthesis of the selection
unit alone gave about 18,400 cells for 2 lanes, 21,800 for 4 and 29,200 for
8.

With LANES 2 (r02) synthesis gave 46,455 cells and placement 49,111, which is
nearest to the planned 50,000, so LANES is 2. The pick rate does not suffer,
because the maintenance port of the queue-state core takes one validation a
cycle whatever the number of lanes.

r02 missed the core clock by 60.5 ps. Every failing path was the 34-bit fill
accumulator in the queue-state core, built as a chain of full-adder cells:

.. code-block:: text

   Startpoint: u_qstate_core/fill[0]$_SDFF_PP0_
   Endpoint: u_qstate_core/fill[33]$_SDFF_PP0_
   ... 29 x FAx1_ASAP7_75t_SL /CON ...
   1105.8   data arrival time
   1045.4   data required time
   -60.5   slack (VIOLATED)

Synthesis maps adders onto the kit's full-adder cell as a ripple chain when
the cell is available. With FAx1 barred (r03) it builds carry-lookahead
logic from simple gates instead. That cost 1,712 synthesized cells and
turned every clock positive at placement.

.. list-table::
   :header-rows: 1

   * - Clock (worst mode)
     - r02 (ps)
     - r03 (ps)
   * - clk_core (func, capture)
     - -60.5
     - +19.2
   * - clk_mem (func, capture)
     - -44.8
     - +55.1
   * - scan_clk (shift)
     - +455.2
     - +530.8

r03 figures: synthesis 48,167 cells (SLVT 4.9%, LVT 15.2%, RVT 79.9%),
placed 50,564 cells, utilization 52.1% at the floorplan and 53.3% after
placement. Hold was not timed yet, because the clock trees are not built.
