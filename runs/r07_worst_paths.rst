r07: worst paths and the RAM clock pins
=======================================

``make worst_paths`` on the r07 layout (commit 421cc01), the router's
reading of the final database with its extracted SPEF, one corner a
session, propagated clocks. Sign-off's own figures for the same layout
are in the r07 sign-off record and read up to 5 ps better (setup +44.3
against +39.2 ps). Depth counts the cells from the launching register to
the endpoint, and wire is the share of net delay in the data path.

Setup, SS
---------

.. list-table::
   :header-rows: 1

   * - Mode
     - Slack (ps)
     - From
     - To
     - Depth
     - Wire
   * - func, capture
     - +39.2
     - ``u_qstate_core/u_enq_pipe/s5_word[1]``
     - ``u_qstate_core/delta_sum_q[25]``
     - 35
     - 0.4%
   * - func, capture
     - +52.0
     - ``u_qstate_core/u_enq_pipe/s5_rate[2]``
     - ``u_qstate_core/u_enq_pipe/part_low[31]``
     - 35
     - 0.6%
   * - func, capture
     - +52.9
     - ``u_qstate_core/u_mnt_pipe/s5_word[2]``
     - ``u_qstate_core/u_enq_pipe/s5_word[17]``
     - 26
     - 0.6%
   * - func, capture
     - +56.9
     - ``u_qstate_core/delta_sum_q[0]``
     - ``u_qstate_core/fill[33]``
     - 37
     - 0.3%
   * - func, capture
     - +57.1
     - ``u_evict_select/g_lane[0].u_lane/req_bucket[1]``
     - ``u_evict_select/g_lane[0].u_lane/word_q[61]``
     - 21
     - 1.0%
   * - shift
     - +106.6, +116.9
     - ``scan_en``
     - the scan_en latch of each clock controller
     - 17, 16
     - 3.8%, 3.3%
   * - shift
     - +266.7 to +268.7
     - ``rst_core_n``
     - ``u_evict_select/g_lane[1].u_lane/word_q[*]``
     - 21
     - 6%

Func and capture share their paths, and capture's clocks only arrive later.
Every path is logic, not wire: the block is small enough that no data path
spends over 1% of its delay in wires. Four of the five run through the
queue-state pipelines' last stage. The first starts at the word the
arrival pipe wrote back in the previous cycle and runs through the
forwarding into the fill delta sum. The second is the admission product
(queued bytes times the reciprocal drain rate). The third is the
maintenance pipe's word forwarded into the arrival pipe's update adder.
The fourth is the 34-bit fill accumulator, a ripple carry of majority
cells that is already SLVT. The fifth is a selection lane's bucket-row
word.

What we would try next for margin, in order: swap the LVT and RVT cells
on the first three paths to SLVT (the SLVT share is 5.3%, the limit 32%,
and a swap on the routed database needs no new routing); take the hold
buffers that repair put on shared trunks ahead of a fork onto the branches
that need them; and only then the RTL, a parallel-prefix adder for the
fill accumulator or the forwarding of the added total, which the frozen
RTL does not allow. In shift mode the two ``scan_en`` paths carry 13 and 14
buffers of the hold repair of another scan enable branch on their shared
trunk.

Hold, FF
--------

.. list-table::
   :header-rows: 1

   * - Mode
     - Slack (ps)
     - From
     - To
   * - func, capture
     - +17.7 to +18.2
     - ``pwdata[31]`` (port)
     - ``u_apb_regs/bound[*][31]``
   * - func, capture
     - +18.1
     - ``u_evict_engine/remaining[0]``
     - ``u_evict_engine/u_pages/summary[96]`` (scan input)
   * - capture
     - +18.2
     - ``u_evict_engine/init_addr[1]``
     - the tail RAM's ``addr_in[1]``
   * - shift
     - +11.4
     - ``scan_in[9]`` (port)
     - ``u_apb_regs/u_core_cfg/held[291]`` (scan input)
   * - shift
     - +16.3 to +16.7
     - ``cpl_data[6]``, ``deq_valid``, ``enq_desc[36]``, ``deq_event[10]``
     - the first register of each input

Sign-off reads +17.5 ps (func, capture) and +13.9 ps (shift) at FF. The
worst internal path between registers holds +18.1 ps, against the 4 to 6 ps
that flat timing at the top level can take from a block's internal hold,
so the 22 ps repair margin leaves enough. The worst paths in shift mode
start at input ports with a minimum input delay of 0, so their margin at
the top depends on the top's own drivers. Every path that touches a RAM is
an estimate, because the RAM views are typical only.

RAM clock pins
--------------

Every bank and wheel macro hangs on a leaf buffer at level 4 of the core
tree, below the controller's output mux, and the two memories of the
eviction engine on leaf buffers at level 3 of the memory tree. No RAM
stands on a tree of its own. At SS in func mode, the middle of the rising
arrival at each macro's clock pin against the mean of the registers that
drive its inputs:

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock pin (ps)
     - Macro minus the drivers' mean (ps)
   * - banks 1, 4, 5, 6
     - 211.0 to 213.7
     - -0.3 to +2.3
   * - banks 0, 2, 3, 7
     - 222.6 to 226.2
     - +11.2 to +14.9
   * - wheel banks 0 to 2
     - 208.0 to 211.5
     - -2.1 to +0.9
   * - wheel bank 3
     - 221.9
     - +12.5
   * - page free list, tail pages
     - 180.4, 183.4
     - -0.4, +2.2

The five macros up to 15 ps late stand on BUFx8 leaves with more load than
the others. Being late on the capture side helps their write setup and
costs their write hold, which holds at FF with the rest.
