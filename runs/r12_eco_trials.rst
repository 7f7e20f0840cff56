r12: the release 1.1 ECO stage, trials to a clean layout
========================================================

The ECO stage (``make eco``) takes the routed 1.0 database (the r07 layout,
which ``make layout`` still rebuilds), brings in the cones of the registers
that the patch in ``eco/`` changes, removes the gates that then drive
nothing, and places and routes only what changed. These trials ran it on
the frozen layout while the patch was being finished. Figures are the
flow's own timing of the final stage (extracted, both corners, every mode)
and the ECO's own counts, unless the row names the sign-off command.

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Change to the stage
     - Added / removed / moved
     - Setup SS (ps)
     - Hold FF (ps)
     - clk_mem skew (ps)
   * - 1
     - RTL only, first draft
     - first run
     - 2,360 / 881 / 18 (sign-off frozen)
     - +20.0
     - +15.5
     - not measured
   * - 2
     - as 1
     - frozen cells locked through repair
     - 2,361 / 881 / 0 (sign-off frozen)
     - +19.3
     - +14.4
     - 56.7
   * - 3
     - as 1
     - new registers spread over the twelve nearest leaves
     - 2,233 / 881 / 0
     - +39.3
     - -3.2
     - not measured
   * - 4
     - final RTL, model and bench
     - a copy of the leaf buffer for a leaf that would gain more than four
       sinks; a register that the patch drops leaves its chain
     - 2,258 / 891 / 0
     - +39.3
     - +10.7
     - 25.0

Trial 1 moved 18 hold buffers of the 1.0 layout by one site, all in the
south-west, although the stage locks every frozen cell around its
detailed placement. The repair commands legalize the buffers they insert
on their own and moved unlocked neighbours to make room. The frozen cells
now stay locked from the first placement of new cells to the end of the
repair, and sign-off's frozen check found 0 moved cells from trial 2 on.

Trial 2 hung each new register on the clock leaf of the nearest register
of its clock. The 32-bit counter of dropped page frees, the completion bits
and the status snapshot sit together, so one leaf buffer took most of
them, and the memory clock's skew rose from 8.1 ps to 56.7 ps. The counter
then launched 42 ps late and was the worst setup path (+19.3 ps):

.. code-block:: text

   1     19.3  clk_mem_out     clk_mem_out        22    0    2   1162.4   0.7%    246.6    204.9
          from u_evict_engine/st_old_page_frees[0]$_DFFE_PP_/QN
          to   u_evict_engine/st_old_page_frees[31]$_DFFE_PP_/D

Trial 3 spread the new registers over the leaves of the twelve nearest scan
flops of the same clock, least loaded first. Setup went to +39.3 ps, but one
leaf under the snapshot's clock gate still took 26 registers, and the newly
read completion bits, whose capture clock that leaf drives, missed hold
from the port by 3.2 ps in shift at the fast corner:

.. code-block:: text

   1     -2.9  clk_mem_shift   clk_mem_shift       1    1    0     32.4  34.4%     port    180.8
          from cpl_data[29]
          to   u_evict_engine/cpl_data_q[29]$_DFF_P_/D

In trial 4 a leaf that would gain more than four sinks keeps its own and
gets a copy of its buffer, fed from the same net, placed among the new
registers. Seven such buffers were added. The memory clock's skew is
25.0 ps (limit 80 ps) and the worst hold at the fast corner +10.7 ps. The
same trial also takes out the epoch's hold bit of 1.0, which the final RTL
no longer has: its cone goes first, then it leaves its scan chain, which
closes around it through its hold buffer.

The final netlist of trial 4 is equivalent to the patched RTL (``make
eco_equivalence``, verdict EQUIVALENT). The first whole sign-off run on it
is run r13.
