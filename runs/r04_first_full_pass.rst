r04: first pass to GDS and the first whole sign-off run
=======================================================

The flow after placement (scan stitching, clock trees, global and detailed
routing, fill, GDS) ran for the first time on the r03 netlist, and the whole
sign-off command ran on its first GDS. Stage times on this machine were
4 s (stitching), 175 s (clock trees with repair), 109 s (global route),
45 s (detailed route on 8 threads) and 120 s (final database, GDS stream
and extraction).

The layout itself passed every layout, timing and deck check at the first
try: placement, routing (no violation), lvs, drc (no marker beyond those of
stock blocks), grid, ir, slack, clocks, electrical. The run failed on four
items that were not in the layout:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail unread_input: 41 unread inputs not listed under [[allow]]
   FAIL  crossings    13 of 16 items passed
         fail unlisted/func: 15 crossings with no [[crossing]] entry:
         u_apb_regs.bound[0][28] (pclk) to scan_out[9] (scan_clk), ...
         scheme = "reset"; from = ["u_rst_mem.u_cell"]
   FAIL  mutants      0 of 2 items passed
         fail all: 63.333 % (at least 85), 19 of 30 caught
   ERROR record       runs/signoff.csv has no row for kimbolton_qm

Causes and fixes:

- The 41 unread inputs are the reserved fields of the descriptor, the
  dequeue event and the completion, and the two byte-address bits of APB,
  which the interface specifies as ignored. They are listed under
  ``[[allow]]`` with that reason.
- The last flop of every scan chain drives ``scan_out``, which in func and
  capture modes is a crossing from the domain's clock to ``scan_clk``. The
  tester reads ``scan_out`` only in shift mode, so these are listed as
  ``other`` for func and capture. The memory domain's synchronized reset
  reaches the register block through its own synchronizer, so that the
  memory settings are sent again after it; it is listed as a reset
  crossing.
- The mutants check had failed before on its zero-mutant run: a write to a
  variable part-select of the tail word (``tail_merged[32*req_voq[1:0] +:
  32]``) became a negative-offset select in the netlist that the check
  elaborates, which one simulator reads at offset zero. Written as four
  constant selects (proved equal), the zero-mutant run passes, and 19 of 30
  mutants were caught. The bench then gained the tests listed in r05.
- ``record`` needs a ``--record`` run, which r05 makes.

Figures of this run, which r05 repeats on the final GDS:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +43.5 / +312.9 / +374.9
     - +27.1 / +16.5 / +9.5
   * - shift
     - +72.5 / +360.0 / +522.4
     - +24.8 / +15.4 / +7.1
   * - capture
     - +43.5 / +312.9 / +374.9
     - +27.1 / +16.5 / +9.5

IR drop 1.76% (12.3 mV), power 47.4 mW at the workload (35.1 mW of it the
macros' stated power), 54,938 placed cells, utilization 54.5%, wire length
412 mm, no router violation. Hold at the fast corner rests on typical-only
views of all four RAMs, so it is an estimate.
